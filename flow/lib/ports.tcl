# Ananas-TRG port buffers

proc is_buffer_master {master} {
    set name [$master getName]
    if {![info exists ::buffer_master($name)]} {
        set cell [lindex [get_lib_cells $name] 0]
        set ::buffer_master($name) [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
    }
    return $::buffer_master($name)
}

# Signal ports, clocks aside, whose net meets a cell other than a buffer, an inverter or a diode, and inputs
# whose net meets any cell farther than the reach from the pin. A long unbuffered input wire makes the
# block's timing model wrong, because the model shows the whole wire as one pin capacitance.
proc bare_ports {} {
    set block [ord::get_db_block]
    set reach [expr {round($::port_buffer_reach * [$block getDbUnitsPerMicron])}]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
    }
    set found {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[dict exists $clock_ports [$port getName]]} continue
        set pin [$port getBBox]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            lassign [[$iterm getInst] getLocation] x y
            set near [expr {[$port getIoType] ne "INPUT" || abs($x - [$pin xMin]) + abs($y - [$pin yMin]) <= $reach}]
            if {[string match *ANTENNACELL [$master getType]] || ([is_buffer_master $master] && $near)} continue
            lappend found $port
            break
        }
    }
    return $found
}

# Put a buffer beside each bare port of the given buses and bits, just inside the core, and keep repair
# from taking it out again
proc buffer_bare_ports {master inset buses bits} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin [expr {round($inset * $dbu)}]
    set count 0
    foreach port [bare_ports] {
        set chosen [expr {[lsearch -exact $bits [$port getName]] >= 0}]
        foreach bus $buses {
            if {[string match $bus [$port getName]]} { set chosen 1 }
        }
        if {!$chosen} continue
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
        set name [regsub -all {\W+} [$port getName] _]
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

        # An output's own driver keeps its other loads, and only the port moves to the buffer
        set sta_port [get_ports [$port getName]]
        if {[$port getIoType] eq "OUTPUT"} {
            set buffer [insert_buffer -buffer_cell $master -load_pins $sta_port -location $location \
                -buffer_name port_$name -net_name port_$name]
        } else {
            set buffer [insert_buffer -buffer_cell $master -net [get_nets -of_objects $sta_port] -location $location \
                -buffer_name port_$name -net_name port_$name]
        }
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
        incr count
    }
    return $count
}

# Mark the cells between the data ports and their first registers do-not-touch, clocks, resets and the
# test controls aside, and return those that were not marked before, for the caller to release
proc hold_port_paths {} {
    set block [ord::get_db_block]
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_name $port] ni {clk apb_clk rst_n apb_rst_n scan_en test_mode}} { lappend inputs $port }
    }
    set cells [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [get_ports -filter "direction == output"] -only_cells]]
    set held {}
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    return $held
}
