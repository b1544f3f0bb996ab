# Ananas-TRG clock tree balancing after the tree builder
#
# The builder balances the registers behind clock gates and the channel branches against the rest only
# coarsely, and pads short branches with buffers that drive a single load (design review, R-7). These
# procedures balance a clock's tree after the builder by three kinds of change, each kept only where timing
# shows that it narrows the registers' arrivals: a buffer one size up or down, a late buffer or clock gate
# hung one level higher in the tree, and a late single-load buffer taken out. Then every other single-load
# buffer whose removal widens nothing is taken out. No buffer is added.

# The clock network below a net: buffers and clock gates in the order met, and register clock pins
proc clock_tree_nodes {root_net} {
    set buffers {}
    set gates {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match *lgcp* $master] && $pin eq "CLK"} {
                lappend gates $inst
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    list $buffers $gates
}

# The instance that drives a net, or "" for a port
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Input loads of a net
proc net_input_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Take a buffer out of the clock network: its loads move to the net that fed it
proc bypass_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads [net_input_loads $output]
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Clock arrival at the register clock pins of one clock, as a dict from the pin's name, without escapes, to time
proc register_clock_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
        dict set arrivals [string map {\\ ""} [get_full_name $pin]] [clock_arrival $pin $corner]
    }
    return $arrivals
}

# For each tree buffer and clock gate, the earliest and latest register below it, and for each register the
# buffers and gates above it, from the root down
proc subtree_spans {root_net arrivals} {
    set spans {}
    set pending [list [list $root_net {}]]
    set leaf_of {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net above
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
                lappend pending [list [[$inst findITerm X] getNet] [concat $above [list [$inst getName]]]]
            } elseif {[string match *lgcp* $master] && $pin eq "CLK"} {
                lappend pending [list [[$inst findITerm GCLK] getNet] [concat $above [list [$inst getName]]]]
            } else {
                set name [string map {\\ ""} "[$inst getName]/$pin"]
                if {![dict exists $arrivals $name]} continue
                set time [dict get $arrivals $name]
                foreach buffer $above {
                    if {[dict exists $spans $buffer]} {
                        lassign [dict get $spans $buffer] low high count
                        dict set spans $buffer [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr count]]
                    } else {
                        dict set spans $buffer [list $time $time 1]
                    }
                }
                dict set leaf_of $name $above
            }
        }
    }
    list $spans $leaf_of
}

# Balance a clock's tree. Each pass times the registers and takes a window of the given width around their
# median. For each register outside it, every buffer or clock gate above it whose registers all lie at least
# the margin clear of the window's other end is a candidate. A late one is tried, in this order, taken out
# when it is a buffer with a single load, hung on the net that feeds its driver when that net has room under
# the fanout limit, or one size up; an early buffer is tried one size down. Candidates go furthest outside the
# window first, and highest in the tree first. After each trial the registers below the driver (below the
# driver's driver for a move up) are timed again, and the change is kept only where their excess outside the
# window falls, none of them leaves the span of all registers, and the clock slew at the node's loads stays
# within the limit or falls. On a routed layout (placed 0) the extracted parasitics stay, only sizes change,
# a larger buffer only where it fits before the next cell in its row, so that nothing else moves, and the
# caller legalizes and routes again.
proc balance_clock_tree {clock corner masters width margin passes max_slew keep_pattern fanout_limit {placed 1}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set root_net [[$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    set history {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        if {$placed} { estimate_parasitics -placement }
        set arrivals [register_clock_arrivals $clock $corner]
        set times [lsort -real [dict values $arrivals]]
        set low [lindex $times 0]
        set high [lindex $times end]
        set median [lindex $times [expr {[llength $times] / 2}]]
        set window_low [expr {$median - $width / 2.0}]
        set window_high [expr {$median + $width / 2.0}]
        lappend history [format "%.3f-%.3f" $low $high]
        puts [format "balance %s pass %d: registers %.3f to %.3f, spread %.3f, median %.3f, mean %.3f" \
            $clock $pass $low $high [expr {$high - $low}] $median [mean $times]]
        if {$high - $low <= $width} break
        lassign [subtree_spans $root_net $arrivals] spans leaf_of
        set members {}
        dict for {name above} $leaf_of {
            foreach buffer $above { dict lappend members $buffer $name }
        }

        # Candidates, the furthest outside the window first and the highest in the tree first: a buffer above a
        # late register whose registers all lie clear of the window's low end, or above an early one clear of its
        # high end. A late buffer with a single load is taken out; others move one size.
        set candidates {}
        dict for {name time} $arrivals {
            if {$time >= $window_low && $time <= $window_high} continue
            set late [expr {$time > $window_high}]
            set excess [expr {$late ? $time - $window_high : $window_low - $time}]
            set depth 0
            foreach buffer [dict get $leaf_of $name] {
                incr depth
                lassign [dict get $spans $buffer] buffer_low buffer_high
                if {!($late ? ($buffer_low > $window_low + $margin) : ($buffer_high < $window_high - $margin))} continue
                if {[regexp $keep_pattern $buffer]} continue
                set inst [$block findInst $buffer]
                set index [lsearch -exact $masters [[$inst getMaster] getName]]
                set input_pin [expr {$index < 0 ? "CLK" : "A"}]
                set output_pin [expr {$index < 0 ? "GCLK" : "X"}]
                set moves {}
                if {$late && !$placed} {
                    if {$index >= 0 && $index < [llength $masters] - 1} { lappend moves 1 }
                } elseif {$late} {
                    if {$index >= 0 && [llength [net_input_loads [[$inst findITerm $output_pin] getNet]]] == 1
                        && ![llength [[[$inst findITerm $input_pin] getNet] getBTerms]]} {
                        lappend moves bypass
                    }
                    lappend moves lift
                    if {$index >= 0 && $index < [llength $masters] - 1} { lappend moves 1 }
                } elseif {$index > 0} {
                    lappend moves -1
                }
                if {![llength $moves]} continue
                if {![dict exists $candidates $buffer] || [lindex [dict get $candidates $buffer] 1] < $excess} {
                    dict set candidates $buffer [list $moves $excess $depth]
                }
            }
        }
        set order [lsort -real -decreasing -index 2 [lsort -integer -index 3 \
            [lmap {buffer item} $candidates { list $buffer {*}$item }]]]

        set kept 0
        set removed 0
        set lifted 0
        if {!$placed} { set edges [row_left_edges] }
        foreach item $order {
            lassign $item buffer moves
            set inst [$block findInst $buffer]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            set is_buffer [expr {[lsearch -exact $masters $master] >= 0}]
            set input_pin [expr {$is_buffer ? "A" : "CLK"}]
            set output_pin [expr {$is_buffer ? "X" : "GCLK"}]
            set driver [clock_net_driver [[$inst findITerm $input_pin] getNet]]
            if {$driver ne "" && [dict exists $members [$driver getName]]} {
                set scope [dict get $members [$driver getName]]
                # A lift hangs the node one level higher, so time the registers below that level's driver
                set upper [clock_net_driver [[$driver findITerm [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]]
                if {"lift" in $moves && $upper ne "" && [dict exists $members [$upper getName]]} {
                    set scope [dict get $members [$upper getName]]
                }
            } else {
                set scope [dict get $members $buffer]
            }
            set before 0.0
            foreach name $scope {
                set time [dict get $arrivals $name]
                set before [expr {$before + max(0.0, $time - $window_high, $window_low - $time)}]
            }
            foreach move $moves {
                set slew_before [clock_load_slew $inst $output_pin]
                set undo ""
                if {$move eq "bypass"} {
                    set location [$inst getLocation]
                    set input [[$inst findITerm A] getNet]
                    set output [[$inst findITerm X] getNet]
                    set output_name [$output getName]
                    set loads [lmap iterm [net_input_loads $output] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
                    bypass_buffer $inst
                    estimate_parasitics -placement
                    set undo [list restore_buffer $buffer $master $location $input $output_name $loads]
                } elseif {$move eq "lift"} {
                    # Hang the node on the net that feeds its driver, where that net has room and keeps other loads
                    if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
                    set net [[$inst findITerm $input_pin] getNet]
                    set upper_net [[$driver findITerm A] getNet]
                    if {[llength [net_input_loads $net]] < 2 || [llength [net_input_loads $upper_net]] >= $fanout_limit} continue
                    set iterm [$inst findITerm $input_pin]
                    $iterm disconnect
                    $iterm connect $upper_net
                    estimate_parasitics -placement
                    set undo [list apply {{iterm net} { $iterm disconnect; $iterm connect $net; estimate_parasitics -placement }} $iterm $net]
                } else {
                    set new [lindex $masters [expr {[lsearch -exact $masters $master] + $move}]]
                    if {!$placed && $move > 0 && ![fits_in_place $inst [$db findMaster $new] $edges]} continue
                    $inst swapMaster [$db findMaster $new]
                    set undo [list $inst swapMaster [$db findMaster $master]]
                }
                set after 0.0
                set updated {}
                set scope_low 1e9
                set scope_high -1e9
                foreach name $scope {
                    set time [clock_arrival [get_pins $name] $corner]
                    dict set updated $name $time
                    set after [expr {$after + max(0.0, $time - $window_high, $window_low - $time)}]
                    set scope_low [expr {min($scope_low, $time)}]
                    set scope_high [expr {max($scope_high, $time)}]
                }
                set slew [expr {$move eq "bypass" ? 0.0 : [clock_load_slew $inst $output_pin]}]
                if {$after < $before - 1e-4 && $scope_low >= min($low, $window_low) && $scope_high <= max($high, $window_high)
                    && ($slew <= $max_slew || $slew <= $slew_before)} {
                    dict for {name time} $updated { dict set arrivals $name $time }
                    switch -- $move { bypass { incr removed } lift { incr lifted } default { incr kept } }
                    break
                }
                {*}$undo
                set inst [$block findInst $buffer]
            }
        }
        puts "balance $clock pass $pass: [llength $order] candidates, $kept resized, $lifted moved up a level,\
            $removed single-load buffers taken out"
        if {$kept + $removed + $lifted == 0} break
        if {$placed} { detailed_placement }
    }
    if {$placed} { estimate_parasitics -placement }
    return $history
}

# The worst clock slew at a buffer's loads, in the constraints' time unit
proc clock_load_slew {inst {pin X}} {
    set worst 0.0
    foreach iterm [net_input_loads [[$inst findITerm $pin] getNet]] {
        set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# How far a clock's registers lie outside a window around their median: the sum of each one's excess, and
# the spread
proc arrival_excess {arrivals width} {
    set times [lsort -real [dict values $arrivals]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    set excess 0.0
    foreach time $times {
        set excess [expr {$excess + max(0.0, abs($time - $median) - $width / 2.0)}]
    }
    list $excess [expr {[lindex $times end] - [lindex $times 0]}]
}

# Put back a buffer that bypass_buffer took out
proc restore_buffer {name master location input_net output_name loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    foreach load $loads {
        lassign $load inst pin
        set iterm [[$block findInst $inst] findITerm $pin]
        $iterm disconnect
        $iterm connect $output
    }
    return $buffer
}

# Take out each single-load buffer of a clock's tree, one at a time, and keep the removal only where the
# registers' excess outside a window of the given width around the median, and their spread, grow by no
# more than the tolerance. Returns the numbers of buffers removed and kept.
proc trim_single_load_clock_buffers {clock corner keep_pattern width tolerance} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    estimate_parasitics -placement
    lassign [arrival_excess [register_clock_arrivals $clock $corner] $width] excess spread
    puts [format "trim %s: excess %.3f ns, spread %.3f ns" $clock $excess $spread]
    set tried {}
    set removed 0
    set kept 0
    while {1} {
        # The next single-load buffer not yet tried; at the port, its load instead
        set found ""
        lassign [clock_tree_nodes $root_net] buffers gates
        foreach buffer $buffers {
            if {[regexp $keep_pattern [$buffer getName]]} continue
            set output [[$buffer findITerm X] getNet]
            set loads [net_input_loads $output]
            if {[llength $loads] != 1 || [llength [$output getBTerms]]} continue
            set candidate $buffer
            if {[llength [[[$buffer findITerm A] getNet] getBTerms]]} {
                set candidate [[lindex $loads 0] getInst]
                if {![string match sg13g2_buf_* [[$candidate getMaster] getName]]
                    || [regexp $keep_pattern [$candidate getName]]} continue
            }
            if {[dict exists $tried [$candidate getName]]} continue
            set found $candidate
            break
        }
        if {$found eq ""} break
        set name [$found getName]
        dict set tried $name 1
        set master [[$found getMaster] getName]
        set location [$found getLocation]
        set input [[$found findITerm A] getNet]
        set output [[$found findITerm X] getNet]
        set output_name [$output getName]
        set loads [lmap iterm [net_input_loads $output] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        bypass_buffer $found
        estimate_parasitics -placement
        lassign [arrival_excess [register_clock_arrivals $clock $corner] $width] new_excess new_spread
        if {$new_excess <= $excess + $tolerance && $new_spread <= $spread + $tolerance} {
            set excess $new_excess
            set spread $new_spread
            incr removed
        } else {
            restore_buffer $name $master $location $input $output_name $loads
            incr kept
        }
    }
    estimate_parasitics -placement
    puts [format "trim %s: %d single-load buffers removed, %d kept; excess %.3f ns, spread %.3f ns" \
        $clock $removed $kept $excess $spread]
    list $removed $kept
}

# Instances by row, each row's left edges in order, and the boxes that no cell may overlap (macros with
# their halo, and hard placement blockages), for a check that a larger cell fits where it stands
proc row_left_edges {} {
    set block [ord::get_db_block]
    set rows {}
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend rows $y $x
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] < 100.0 && [$blockage getMaxDensity] > 0.0} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set edges {}
    dict for {y xs} $rows { dict set edges $y [lsort -integer $xs] }
    list $edges $obstacles
}

# Whether an instance with a new master still ends before the next cell to its right in its row, inside the
# core and clear of every obstacle
proc fits_in_place {inst master rows} {
    lassign $rows edges obstacles
    lassign [$inst getLocation] x y
    set right [expr {$x + [$master getWidth]}]
    set top [expr {$y + [$master getHeight]}]
    set core [[ord::get_db_block] getCoreArea]
    if {$right > [$core xMax] || ![dict exists $edges $y]} { return 0 }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $right > $x0 && $y < $y1 && $top > $y0} { return 0 }
    }
    foreach edge [dict get $edges $y] {
        if {$edge > $x} { return [expr {$right <= $edge}] }
    }
    return 1
}

# Move the buffer that a clock gate drives alone beside the gate. The builder puts a gate's first buffer at
# the centre of the gate's registers, up to 400 um away, and the gate, which has only a weak output, then
# drove that wire with a slew of up to 0.49 ns at the slow corner, and routing moved whole gated branches by
# up to 0.3 ns against the tree stage's estimate.
proc pull_gate_buffers {reach} {
    set block [ord::get_db_block]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set pulled {}
    foreach gate [$block getInsts] {
        if {![string match *lgcp* [[$gate getMaster] getName]]} continue
        set loads [net_input_loads [[$gate findITerm GCLK] getNet]]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        lassign [$gate getLocation] gate_x gate_y
        lassign [$buffer getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach} continue
        $buffer setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
        $buffer setPlacementStatus PLACED
        lappend pulled [$buffer getName]
    }
    return $pulled
}
