# Ananas-TRG clock tree helpers

# Midpoint of the early and late arrival of the rising clock edge at a pin, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers whose D pin an SRAM's read data drives
proc capture_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} { lappend registers [$load getInst] }
        }
    }
    lsort -unique $registers
}

proc macro_clock_pins {macro} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
    return $pins
}

# A buffer at a point, driving a new clock net of the given name that takes over the given pins
proc add_clock_buffer {name master input_net x y pins} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# The clock buffers and nets between a pin and the clock port, nearest first
proc clock_ancestors {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        lappend nets $net
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![[$driver getMaster] isCore] || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} { lappend nets $net }
    return $nets
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    foreach port [$net getBTerms] { return [get_ports [$port getName]] }
    error "net [$net getName] has no driver"
}

proc signal_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Hang an SRAM's clock pins on a buffer of their own, fed from the tree net above its capture registers
# whose arrival comes nearest the lead, and remove the leaf buffers that this leaves without a load.
proc lead_macro_clock {macro lead corner buffer_master buffer_delay fanout_limit} {
    set registers [capture_registers $macro]
    if {![llength $registers]} { error "[$macro getName] has no capture registers" }
    set arrivals [lmap register $registers { clock_arrival [get_pins [$register getName]/CLK] $corner }]
    set target [expr {[mean $arrivals] - $lead - $buffer_delay}]

    # Rank the nets above the capture registers by how near their driver's arrival lies to the target
    set best ""
    set best_error 1e9
    set seen {}
    foreach register $registers {
        foreach net [lrange [clock_ancestors [$register findITerm CLK]] 1 end] {
            if {[dict exists $seen $net] || [signal_loads $net] >= $fanout_limit} continue
            dict set seen $net 1
            # A driver that the timer gives no rising arrival (a tree root on the port) is no candidate
            if {[catch {clock_arrival [net_driver_pin $net] $corner} arrival]} continue
            set error [expr {abs($arrival - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
    }
    if {$best eq ""} { error "no net above the capture registers of [$macro getName] has room for another load" }

    # Place the buffer just off the pins and move them to it
    set pins [macro_clock_pins $macro]
    set old_nets [lsort -unique [lmap iterm $pins { $iterm getNet }]]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set box [$macro getBBox]
    set halo [expr {round(6.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo : [$box yMax] + $halo}]
    set name "clk_lead_[regsub -all {\W+} [$macro getName] _]"
    add_clock_buffer $name $buffer_master $best $x $y $pins
    foreach net $old_nets { remove_unloaded_buffers $net }
    return [list [$best getName] [mean $arrivals] $target]
}

proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [signal_loads $net] == 0 && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Nets, clocks and supplies aside, whose loads exceed the fanout limit
proc fanout_violations {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set loads [signal_loads $net]
        if {$loads > $limit} { lappend found [list [$net getName] $loads] }
    }
    return $found
}

# Move the loads of a net beyond the fanout limit onto buffers, nearest loads together, using as few
# buffers as keep the net itself within the limit
proc split_fanout {net_name limit master} {
    set net [[ord::get_db_block] findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set count [llength $loads]
    set buffers 1
    while {$limit - $buffers + $buffers * $limit < $count} { incr buffers }
    set moved [lrange [lsort -integer -index 0 $loads] [expr {$limit - $buffers}] end]
    set size [expr {int(ceil([llength $moved] / double($buffers)))}]
    for {set first 0} {$first < [llength $moved]} {incr first $size} {
        set group [lrange $moved $first [expr {$first + $size - 1}]]
        insert_buffer -buffer_cell $master -load_pins [lmap load $group { lindex $load 2 }] \
            -buffer_name ${net_name}_split -net_name ${net_name}_split
    }
    return $buffers
}

# Clock leaves whose routed wire is longer than the limit, with their drivers swapped for the given cell.
# The sinks that lie farther than the reach from the driver get a buffer of that cell beside them, fed by
# another beside the driver, so that the long wire runs between two buffers and loads no register. Leaves that drive buffers, clock gates or macros are
# trunks and are left alone.
proc mend_long_clock_leaves {limit reach master_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set longest [expr {round($limit * $dbu)}]
    set farthest [expr {round($reach * $dbu)}]
    set mended {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![$cell isSequential] || [string match *gcp* [$cell getName]] || [$cell isBlock]} {
                set driver ""
                break
            }
        }
        if {$driver eq "" || [[$net getWire] getLength] <= $longest} continue
        if {[$driver getMaster] ne $master} { $driver swapMaster $master }

        # Buffer the far sinks beside them
        lassign [$driver getLocation] x y
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            if {abs($sink_x - $x) + abs($sink_y - $y) <= $farthest} continue
            lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr sum_x $sink_x
            incr sum_y $sink_y
        }
        if {[llength $far] > 0} {
            set name clk_far_[llength $mended]
            set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
            set buffer [insert_buffer -buffer_cell $master_name -load_pins $far -location $location -buffer_name $name \
                -net_name $name]
            insert_buffer -buffer_cell $master_name -load_pins [sta::find_pin "[get_full_name $buffer]/A"] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${name}_drive -net_name ${name}_drive
        }
        lappend mended "[$net getName]:[llength $far]"
    }
    return $mended
}

# Registers that a clock gate drives, through the buffers below it
proc gated_registers {gate} {
    set registers {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm X] ne "NULL" && [[$inst getMaster] getName] ne ""
                && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# Move each clock gate whose registers are clocked later than the clock's registers on average by more
# than the limit onto a net higher in the tree, so that they arrive nearer the mean. The
# builder balances a gate's branch against the rest only coarsely, and a gate whose registers spread over
# a channel and the band below it left them 0.8 ns after the mean (design review, R-7).
proc advance_late_gates {corner limit fanout_limit} {
    set block [ord::get_db_block]
    set all {}
    foreach pin [all_registers -rise_clock [all_clocks] -clock_pins -edge_triggered] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match *lgcp* [get_property $cell ref_name]]} continue
        lappend all [clock_arrival $pin $corner]
    }
    set average [mean $all]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *lgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    set moved {}
    foreach gate $gates {
        set registers [gated_registers $gate]
        if {![llength $registers]} continue
        set late [expr {[mean [lmap register $registers { clock_arrival [get_pins [$register getName]/CLK] $corner }]] - $average}]
        if {$late <= $limit} continue
        set clock_pin [$gate findITerm CLK]
        set arrival [clock_arrival [get_pins [$gate getName]/CLK] $corner]
        set target [expr {$arrival - $late}]

        # Take the net above the gate whose driver's arrival comes nearest the target
        set best ""
        set best_error 1e9
        foreach net [lrange [clock_ancestors $clock_pin] 1 end] {
            if {[signal_loads $net] >= $fanout_limit} continue
            if {[catch {clock_arrival [net_driver_pin $net] $corner} driven]} continue
            set error [expr {abs($driven - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq ""} continue
        set old [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $best
        remove_unloaded_buffers $old
        lappend moved [format "%s:%.3f" [$gate getName] $late]
    }
    return $moved
}
