# Scan chains of a layout

source flow/settings.tcl
source flow/lib/views.tcl
foreach file [layout_lefs [list $sram_2p $sram_1p]] {
    read_lef $file
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# Write the netlist too when the layout came without one
if {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
    write_verilog $::env(SCAN_NETLIST)
    puts "scan: wrote $::env(SCAN_NETLIST)"
}

# Clock port behind a pin, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "none" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "none" }
        set iterm ""
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} { set iterm [$driver findITerm $pin]; break }
        }
        if {$iterm eq ""} { return "none" }
    }
    return "none"
}

# Scan inputs and chain ends on a net, seen through buffers, delay cells and inverters
proc scan_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend loads {*}[scan_loads $output $inverted] }
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend loads {*}[scan_loads $output [expr {!$inverted}]] }
        } elseif {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
            lappend loads [list flop $inst $inverted]
        }
    }
    foreach port [$net getBTerms] {
        lappend loads [list port [$port getName] $inverted]
    }
    return $loads
}

# Count the scan flops, spares aside, which are in no chain
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "scan: $scan_flops scan flops and $spare_flops spare flops in [file tail $::env(SCAN_DEF)]"

# Follow each chain from scan_in to scan_out
set plusargs [open $::env(SCAN_PLUSARGS) w]
set listing [open $::env(SCAN_LIST) w]
set faults 0
set stitched 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end "scan_out\[$chain\]"
    set flops {}
    set inverted 0
    set clocks {}
    set fault ""
    while {$fault eq ""} {
        if {$net eq "NULL"} { set fault "an unconnected pin"; break }
        set loads [scan_loads $net $inverted]
        set ends [lsearch -all -inline -exact -index 1 $loads $end]
        set next [lsearch -all -inline -exact -index 0 $loads flop]
        if {[llength $ends] == 1 && [llength $next] == 0} {
            set inverted [lindex $ends 0 2]
            break
        }
        if {[llength $next] != 1 || [llength $ends] != 0} {
            set fault "[llength $next] scan inputs and [llength $ends] chain ends on net [$net getName]"
            break
        }
        lassign [lindex $next 0] kind inst inverted
        if {[info exists chain_of($inst)]} { set fault "[$inst getName], already in chain $chain_of($inst)"; break }
        set chain_of($inst) $chain
        lappend flops $inst
        dict set clocks [clock_port [$inst findITerm CLK]] 1
        set net [[$inst findITerm Q] getNet]
    }
    if {$fault ne ""} {
        puts "scan: chain $chain FAILED after [llength $flops] flops at $fault"
        incr faults
        continue
    }
    if {[dict size $clocks] != 1} {
        puts "scan: chain $chain FAILED, clocked from [dict keys $clocks]"
        incr faults
    }
    set length [llength $flops]
    incr stitched $length
    puts "scan: chain $chain has $length flops on [dict keys $clocks], [expr {$inverted ? "inverting" : "not inverting"}]"
    puts $plusargs "+chain_length_$chain=$length"
    puts $plusargs "+chain_inverted_$chain=$inverted"
    puts $listing "chain $chain length $length clock [dict keys $clocks] inverted $inverted"
    set position 0
    foreach inst $flops {
        puts $listing "  $position [$inst getName]"
        incr position
    }
}
puts $plusargs "+chains=$chain"
close $plusargs
close $listing

# Every scan flop sits in exactly one chain
if {$chain == 0 || $faults || $stitched != $scan_flops} {
    puts "scan: FAIL, $stitched of $scan_flops scan flops in $chain chains, $faults broken"
    exit 1
}
puts "scan: $stitched scan flops in $chain chains"
