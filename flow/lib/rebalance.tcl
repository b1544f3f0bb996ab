# Ananas-TRG clock tree balancing on the routed layout
#
# The tree builder's balance at the tree stage does not survive routing: registers moved by 0.085 ns
# (standard deviation) and gated branches by up to 0.3 ns between the tree stage and the routed layout (run
# record r12). These procedures balance a clock's tree on the routed layout instead, timed on the extracted
# wires. The timer keeps the extraction of every net whose pins stay, and estimates only the nets that a
# change joins or splits, so each change is judged on the wires that sign-off reads, and the caller routes
# the changed nets again.
#
# Changes, each kept only where timing shows that it helps:
# - a buffer with a single load leaves the tree (remove_single_load_buffers): it is taken out and its load
#   hangs on the net that fed it, or its load (a buffer) is taken out and it drives that load's loads, or
#   its load moves to another net of the same clock gate's domain nearby; the buffers that remain get the
#   sizes that keep their registers nearest the window (design review, R-7);
# - a buffer above registers outside the window gets the size, of all sizes, and the place, its own or the
#   free place nearest its loads' centre or its driving clock gate, that brings them nearest it
#   (size_for_window).
# The window is the span of the given width that holds the most registers. A larger cell stays in its row's
# free span, clear of macro halos. The changed nets' estimates differ from their routed extraction, which
# is why the ECO stage that calls these is off (run record r14).

# Register clock pins below a node of the tree, by name
proc tree_registers_below {inst} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending node]
        set output [[$node getMaster] getName]
        set pin [expr {[string match *lgcp* $output] ? "GCLK" : "X"}]
        set net [[$node findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set name [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master] && $name eq "A"} {
                lappend pending $load
            } elseif {[string match *lgcp* $master] && $name eq "CLK"} {
                lappend pending $load
            } elseif {![[$load getMaster] isBlock]} {
                lappend found [string map {\\ ""} "[$load getName]/$name"]
            }
        }
    }
    return $found
}

# Arrivals of named register clock pins
proc named_arrivals {names corner} {
    set arrivals {}
    foreach name $names {
        dict set arrivals $name [clock_arrival [get_pins $name] $corner]
    }
    return $arrivals
}

# The span of the given width that holds the most of the times, as its low end
proc densest_window {times width} {
    set times [lsort -real $times]
    set count [llength $times]
    set best_low [lindex $times 0]
    set best 0
    set j 0
    for {set i 0} {$i < $count} {incr i} {
        set low [lindex $times $i]
        while {$j < $count && [lindex $times $j] <= $low + $width} { incr j }
        if {$j - $i > $best} {
            set best [expr {$j - $i}]
            set best_low $low
        }
    }
    return $best_low
}

# How far the given arrivals lie outside a window, summed, and their span
proc window_excess {arrivals low high} {
    set excess 0.0
    set first 1e9
    set last -1e9
    dict for {name time} $arrivals {
        set excess [expr {$excess + max(0.0, $time - $high, $low - $time)}]
        set first [expr {min($first, $time)}]
        set last [expr {max($last, $time)}]
    }
    list $excess $first $last
}

# The node that drives a net: an instance, or "" for a port
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The registers whose timing a change at a node can move: those below the node's driver, or below the node
proc change_scope {inst} {
    set input [[$inst findITerm A] getNet]
    set driver [tree_driver $input]
    if {$driver eq ""} { return [tree_registers_below $inst] }
    tree_registers_below $driver
}

# The worst slew at the loads of a node's output, in the constraints' time unit
proc node_load_slew {inst} {
    set pin [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set worst 0.0
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
    return $worst
}

# Manhattan distance between two instances' origins, in database units
proc inst_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Where a wider master fits for an instance: its own place, or the nearest place in the free span of its row
# around it, clear of macro halos and blockages. Returns the new x, or "" where it doesn't fit.
proc wider_place {inst master rows} {
    lassign $rows edges obstacles
    lassign [$inst getLocation] x y
    if {![dict exists $edges $y]} { return "" }
    set width [$master getWidth]
    set core [[ord::get_db_block] getCoreArea]
    set left [$core xMin]
    set right [$core xMax]
    foreach item [dict get $edges $y] {
        lassign $item x0 x1
        if {$x1 <= $x && $x0 != $x} { set left [expr {max($left, $x1)}] }
        if {$x0 > $x} { set right [expr {min($right, $x0)}]; break }
    }
    if {$right - $left < $width} { return "" }
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step [$site getWidth]
    set new [expr {min($x, $right - $width)}]
    set new [expr {$left + (($new - $left) / $step) * $step}]
    set top [expr {$y + [$master getHeight]}]
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$new < $bx1 && $new + $width > $bx0 && $y < $by1 && $top > $by0} { return "" }
    }
    return $new
}

# Each row's placed cells as spans from left to right, and the boxes that no cell may overlap
proc row_spans {} {
    set block [ord::get_db_block]
    set rows {}
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] < 100.0 && [$blockage getMaxDensity] > 0.0} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set edges {}
    dict for {y spans} $rows { dict set edges $y [lsort -integer -index 0 $spans] }
    list $edges $obstacles
}

# The free place for a master nearest a point, in the rows within a reach of it, clear of cells, macro halos
# and blockages, as x, y and the row's orientation, or "" where there is none
proc free_spot {master x y rows reach} {
    lassign $rows edges obstacles
    set block [ord::get_db_block]
    set width [$master getWidth]
    set height [$master getHeight]
    set core [$block getCoreArea]
    set best ""
    set best_distance $reach
    foreach row [$block getRows] {
        set row_y [lindex [$row getOrigin] 1]
        if {abs($row_y - $y) > $reach} continue
        set step [[$row getSite] getWidth]
        set row_x0 [[$row getBBox] xMin]
        set row_x1 [[$row getBBox] xMax]
        set spans [expr {[dict exists $edges $row_y] ? [dict get $edges $row_y] : {}}]
        set left $row_x0
        foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
            lassign $span x0 x1
            set gap_right [expr {min($x0, $row_x1)}]
            if {$gap_right - $left >= $width} {
                set at [expr {max($left, min($x - $width / 2, $gap_right - $width))}]
                set at [expr {$row_x0 + (($at - $row_x0 + $step - 1) / $step) * $step}]
                if {$at + $width <= $gap_right} {
                    set distance [expr {abs($at + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$distance < $best_distance} {
                        set clear 1
                        foreach box $obstacles {
                            lassign $box bx0 by0 bx1 by1
                            if {$at < $bx1 && $at + $width > $bx0 && $row_y < $by1 && $row_y + $height > $by0} { set clear 0; break }
                        }
                        if {$clear} {
                            set best [list $at $row_y [$row getOrient]]
                            set best_distance $distance
                        }
                    }
                }
            }
            set left [expr {max($left, $x1)}]
        }
    }
    return $best
}

# The centre of the loads of a node's output
proc loads_centre {inst} {
    set pin [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set xs {}
    set ys {}
    foreach iterm [net_input_loads [[$inst findITerm $pin] getNet]] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

# Try each size of a buffer, in place where it fits and at the free places nearest its loads' centre and its
# driving clock gate, keep the best by the scope's excess outside the window, and return
# that excess; the slew at its loads must stay within the limit or not grow
proc best_size {inst masters scope low high max_slew rows} {
    set db [ord::get_db]
    set current [[$inst getMaster] getName]
    set slew_now [node_load_slew $inst]
    set best_master $current
    lassign [window_excess [named_arrivals $scope slow] $low $high] best_excess
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    set best_place [list $x0 $y0 $orient0]
    lassign [loads_centre $inst] centre_x centre_y
    set gate_x ""
    set gate_y ""
    if {[$inst findITerm A] ne "NULL"} {
        set driver [tree_driver [[$inst findITerm A] getNet]]
        if {$driver ne "" && [string match *lgcp* [[$driver getMaster] getName]]} { lassign [$driver getLocation] gate_x gate_y }
    }
    set move_reach [expr {round(150 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach master $masters {
        set candidate [$db findMaster $master]
        # In place, where it fits, and at the free place nearest the centre of its loads, where that is
        # farther than 20 um from it
        set places {}
        if {$master ne $current} {
            set x $x0
            if {[$candidate getWidth] > [[$db findMaster $current] getWidth]} { set x [wider_place $inst $candidate $rows] }
            if {$x ne ""} { lappend places [list $x $y0 $orient0] }
        }
        if {abs($centre_x - $x0) + abs($centre_y - $y0) > $move_reach / 7} {
            set spot [free_spot $candidate $centre_x $centre_y $rows $move_reach]
            if {$spot ne ""} { lappend places $spot }
        }
        # and beside its driver, where that is a clock gate, whose weak output a long wire slows most
        if {$gate_x ne "" && abs($gate_x - $x0) + abs($gate_y - $y0) > $move_reach / 7} {
            set spot [free_spot $candidate $gate_x $gate_y $rows $move_reach]
            if {$spot ne ""} { lappend places $spot }
        }
        foreach place $places {
            $inst swapMaster $candidate
            $inst setOrient [lindex $place 2]
            $inst setLocation [lindex $place 0] [lindex $place 1]
            set slew [node_load_slew $inst]
            if {$slew <= $max_slew || $slew <= $slew_now} {
                lassign [window_excess [named_arrivals $scope slow] $low $high] excess
                if {$excess < $best_excess - 1e-4} {
                    set best_excess $excess
                    set best_master $master
                    set best_place $place
                }
            }
            $inst swapMaster [$db findMaster $current]
            $inst setOrient $orient0
            $inst setLocation $x0 $y0
        }
    }
    if {$best_master ne $current || $best_place ne [list $x0 $y0 $orient0]} {
        $inst swapMaster [$db findMaster $best_master]
        $inst setOrient [lindex $best_place 2]
        $inst setLocation [lindex $best_place 0] [lindex $best_place 1]
    }
    return $best_excess
}

# Loads of a net as instance and pin names
proc net_load_names {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    return $loads
}

# Move named loads onto a net
proc hang_loads {loads net} {
    set block [ord::get_db_block]
    foreach load $loads {
        lassign $load inst pin
        set iterm [[$block findInst $inst] findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
}

# Take a buffer out of the tree for a trial: its loads hang on the net that feeds it, and it and its output
# net stay, with their wires, so that attach_buffer can put it back as it was
proc detach_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads [net_load_names $output]
    hang_loads $loads $input
    [$buffer findITerm A] disconnect
    list [$buffer getName] [$input getName] [$output getName] $loads
}

proc attach_buffer {saved} {
    lassign $saved name input_name output_name loads
    set block [ord::get_db_block]
    [[$block findInst $name] findITerm A] connect [$block findNet $input_name]
    hang_loads $loads [$block findNet $output_name]
}

# Remove a detached buffer and its output net for good
proc drop_buffer {saved} {
    lassign $saved name input_name output_name
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [$block findNet $output_name]
}

# The clock gate that a net lies behind, nearest first, or "" at the ungated tree
proc tree_domain {net} {
    while {1} {
        set driver [tree_driver $net]
        if {$driver eq ""} { return "" }
        if {[string match *lgcp* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
}

# Output nets of the tree's buffers in the same domain as a net, with room under the fanout limit, whose
# driver stands within the reach of a point, nearest first
proc rehome_nets {buffers net x y reach fanout_limit keep_pattern} {
    set domain [tree_domain $net]
    set found {}
    foreach buffer $buffers {
        if {[regexp $keep_pattern [$buffer getName]]} continue
        set output [[$buffer findITerm X] getNet]
        if {$output eq $net || [llength [net_input_loads $output]] >= $fanout_limit} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance > $reach} continue
        if {[tree_domain $output] ne $domain} continue
        lappend found [list $output $distance]
    }
    lmap item [lsort -integer -index 1 $found] { lindex $item 0 }
}

# Take out each single-load buffer of a clock's tree where a choice of the remaining buffer's size keeps the
# registers below within 10 ps of the window, or within their span, and adds at most 0.05 ns to their summed
# excess outside it. Either
# the buffer goes and its load hangs on the net that fed it, or its load, when a buffer, goes and the buffer
# drives the load's loads. Returns the numbers taken out and kept.
proc remove_single_load_buffers {clock masters keep_pattern low high max_slew reach fanout_limit span} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set root_net [[$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    set removed 0
    set kept 0
    set tried {}
    while {1} {
        set found ""
        lassign [clock_tree_nodes $root_net] buffers gates
        foreach buffer $buffers {
            if {[regexp $keep_pattern [$buffer getName]] || [dict exists $tried [$buffer getName]]} continue
            set output [[$buffer findITerm X] getNet]
            if {[llength [net_input_loads $output]] == 1 && ![llength [$output getBTerms]]} {
                set found $buffer
                break
            }
        }
        if {$found eq ""} break
        set name [$found getName]
        set master [[$found getMaster] getName]
        dict set tried $name 1
        set rows [row_spans]
        set load [[lindex [net_input_loads [[$found findITerm X] getNet]] 0] getInst]
        set load_name [$load getName]
        set load_master [[$load getMaster] getName]
        set load_is_buffer [expr {[string match sg13g2_buf_* $load_master] && ![regexp $keep_pattern $load_name]}]
        set driver [tree_driver [[$found findITerm A] getNet]]

        # Registers that any option can move, the driver's size included, and how far outside the window they
        # lie now
        set upper [expr {$driver eq "" || [$driver findITerm A] eq "NULL" ? "" : [tree_driver [[$driver findITerm A] getNet]]}]
        set scope [tree_registers_below [expr {$upper ne "" ? $upper : $driver ne "" ? $driver : $found}]]
        lassign [window_excess [named_arrivals $scope slow] $low $high] before first last
        set bound_low [expr {min($low - 0.01, $first)}]
        set bound_high [expr {max($high + 0.01, $last)}]

        set driver_is_buffer [expr {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
            && ![regexp $keep_pattern [$driver getName]]}]
        set driver_master [expr {$driver_is_buffer ? [[$driver getMaster] getName] : ""}]
        set driver_location [expr {$driver_is_buffer ? [$driver getLocation] : ""}]
        set driver_orient [expr {$driver_is_buffer ? [$driver getOrient] : ""}]
        set load_location [$load getLocation]
        set load_orient [$load getOrient]
        set found_location [$found getLocation]
        set found_orient [$found getOrient]

        # Option 1: take the buffer out, and size its load, when that is a buffer, and its driver. Not where
        # the driver would then reach its new load over more than the span limit: rerouted long nets took
        # detours of four times their length through the channels' mouths.
        set options {}
        if {$driver ne "" && [inst_distance $driver $load] <= $span} {
            set saved [detach_buffer $found]
            if {$load_is_buffer} { best_size $load $masters $scope $low $high $max_slew $rows }
            if {$driver_is_buffer} { best_size $driver $masters $scope $low $high $max_slew $rows }
            lassign [window_excess [named_arrivals $scope slow] $low $high] excess first_after last_after
            lappend options [list out $excess $first_after $last_after [[$load getMaster] getName] \
                [expr {$driver_is_buffer ? [[$driver getMaster] getName] : ""}]]
            if {$load_is_buffer} {
                $load swapMaster [$db findMaster $load_master]
                $load setOrient $load_orient
                $load setLocation {*}$load_location
            }
            if {$driver_is_buffer} {
                $driver swapMaster [$db findMaster $driver_master]
                $driver setOrient $driver_orient
                $driver setLocation {*}$driver_location
            }
            attach_buffer $saved
        }
        # Option 2: take out its load buffer instead, and size the buffer for the load's loads
        set far 0
        if {$load_is_buffer} {
            foreach iterm [net_input_loads [[$load findITerm X] getNet]] {
                set far [expr {max($far, [inst_distance $found [$iterm getInst]])}]
            }
        }
        if {$load_is_buffer && $far <= $span} {
            set saved [detach_buffer $load]
            best_size $found $masters $scope $low $high $max_slew $rows
            lassign [window_excess [named_arrivals $scope slow] $low $high] excess first_after last_after
            lappend options [list merge $excess $first_after $last_after [[$found getMaster] getName] ""]
            $found swapMaster [$db findMaster $master]
            $found setOrient $found_orient
            $found setLocation {*}$found_location
            attach_buffer $saved
        }
        # Option 3: hang the load on another net of the same domain nearby, with room for it
        if {$driver ne ""} {
            lassign [$load getLocation] x y
            set load_pin [lindex [net_load_names [[$found findITerm X] getNet]] 0 1]
            set tries 0
            # Not onto a net below the load, which would close a loop
            set below {}
            if {$load_is_buffer || [string match *lgcp* $load_master]} {
                lassign [clock_tree_nodes [[$load findITerm [expr {$load_is_buffer ? "X" : "GCLK"}]] getNet]] under_buffers
                foreach node [concat [list $load] $under_buffers] {
                    if {[$node findITerm X] ne "NULL"} { dict set below [[[$node findITerm X] getNet] getName] 1 }
                }
            }
            foreach net [rehome_nets $buffers [[$found findITerm X] getNet] $x $y $reach $fanout_limit $keep_pattern] {
                if {[dict exists $below [$net getName]]} continue
                if {[incr tries] > 6} break
                set net_name [$net getName]
                set other [tree_driver $net]
                set local [lsort -unique [concat $scope [tree_registers_below $other]]]
                lassign [window_excess [named_arrivals $local slow] $low $high] local_before
                set saved [detach_buffer $found]
                set iterm [$load findITerm $load_pin]
                $iterm disconnect
                $iterm connect $net
                lassign [window_excess [named_arrivals $local slow] $low $high] excess first_after last_after
                lappend options [list rehome [expr {$before + $excess - $local_before}] $first_after $last_after $net_name ""]
                $iterm disconnect
                attach_buffer $saved
                set found [$block findInst $name]
            }
        }

        # Keep the best option whose registers stay within the bounds
        set choice ""
        foreach option [lsort -real -index 1 $options] {
            lassign $option kind excess first_after last_after
            if {$first_after >= $bound_low - 1e-4 && $last_after <= $bound_high + 1e-4 && $excess <= $before + 0.05} {
                set choice $option
                break
            }
        }
        if {$choice eq ""} {
            incr kept
            puts [format "rebalance: %s kept, options %s, excess %.3f ns" $name \
                [join [lmap option $options { format "%s %.3f %.3f-%.3f" {*}[lrange $option 0 3] }] ", "] $before]
            continue
        }
        lassign $choice kind excess first_after last_after size driver_size
        # Make the chosen change again, which sizes as the trial did
        if {$kind eq "out"} {
            set saved [detach_buffer $found]
            if {$load_is_buffer} { best_size $load $masters $scope $low $high $max_slew $rows }
            if {$driver_is_buffer} { best_size $driver $masters $scope $low $high $max_slew $rows }
            drop_buffer $saved
        } elseif {$kind eq "merge"} {
            set saved [detach_buffer $load]
            best_size $found $masters $scope $low $high $max_slew $rows
            drop_buffer $saved
        } else {
            set saved [detach_buffer $found]
            set iterm [$load findITerm $load_pin]
            $iterm disconnect
            $iterm connect [$block findNet $size]
            drop_buffer $saved
        }
        incr removed
        puts [format "rebalance: %s %s, %s, excess %.3f to %.3f ns" $name \
            [dict get {out "taken out" merge "takes its load's loads" rehome "taken out, its load moved to"} $kind] \
            "$size $driver_size" $before $excess]
    }
    list $removed $kept
}

# Size buffers above the registers outside the window, the furthest first and the highest in the tree first,
# in passes until none helps. Returns the span of the arrivals by pass.
proc size_for_window {clock masters keep_pattern width passes max_slew {bias 0.0} {strict 1}} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    set history {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set arrivals [register_clock_arrivals $clock slow]
        set times [dict values $arrivals]
        lassign [window_excess $arrivals 0.0 1e9] excess first last
        set low [expr {max($first, [densest_window $times $width] - $bias)}]
        set high [expr {$low + $width}]
        lassign [window_excess $arrivals $low $high] excess first last
        lappend history [format "%.3f-%.3f" $first $last]
        puts [format "rebalance %s pass %d: registers %.3f to %.3f, window %.3f to %.3f, excess %.3f ns, mean %.3f" \
            $clock $pass $first $last $low $high $excess [mean $times]]
        if {$last - $first <= $width} break
        lassign [subtree_spans $root_net $arrivals] spans leaf_of
        set candidates {}
        dict for {name time} $arrivals {
            if {$time >= $low && $time <= $high} continue
            set late [expr {$time > $high}]
            set out [expr {$late ? $time - $high : $low - $time}]
            set depth 0
            foreach node [dict get $leaf_of $name] {
                incr depth
                if {[regexp $keep_pattern $node]} continue
                set inst [$block findInst $node]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                lassign [dict get $spans $node] node_low node_high
                # A node above registers outside both ends of the window can't bring both nearer
                if {$late ? $node_low < $low : $node_high > $high} {
                    if {$strict || ($late ? $node_low < $low - $width : $node_high > $high + $width)} continue
                }
                if {![dict exists $candidates $node] || [lindex [dict get $candidates $node] 0] < $out} {
                    dict set candidates $node [list $out $depth]
                }
            }
        }
        set order [lsort -real -decreasing -index 1 [lsort -integer -index 2 \
            [lmap {node item} $candidates { list $node {*}$item }]]]
        set rows [row_spans]
        set changed 0
        foreach item $order {
            set inst [$block findInst [lindex $item 0]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            set location [$inst getLocation]
            set orient [$inst getOrient]
            set scope [change_scope $inst]
            lassign [window_excess [named_arrivals $scope slow] $low $high] before first_before last_before
            best_size $inst $masters $scope $low $high $max_slew $rows
            if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
            lassign [window_excess [named_arrivals $scope slow] $low $high] after first_after last_after
            if {($strict || $after > $before - 0.5) && ($first_after < min($low, $first) - 1e-4 || $last_after > max($high, $last) + 1e-4)} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                $inst setOrient $orient
                $inst setLocation {*}$location
                continue
            }
            incr changed
            set rows [row_spans]
        }
        puts "rebalance $clock pass $pass: [llength $order] candidates, $changed resized"
        if {$changed == 0} break
    }
    return $history
}
