# Ananas-TRG routed-layout ECO

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/../scripts/clock_report.tcl
set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]

# Time the routed layout as sign-off does, on its extraction at each corner. The router's own extraction
# gave a quarter of the wire resistance, so the ECO repaired against wires that were too fast (design
# review, R-8).
read_parasitics $build_dir/route/parasitics

# Give the registers that take the pad and strip inputs more hold margin. The port budgets' reference
# register is picked here with both corners loaded, and sign-off, one corner at a time, found strip_bcid[75]
# 14 ps short of hold at the fast corner (run record r10).
set port_hold_margin 0.05
set port_clocks {}
foreach cell [get_fanout -from [get_ports {pad_data[*] pad_valid[*] pad_sof strip_*}] -endpoints_only -only_cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] && ![get_property $cell is_macro]} { lappend port_clocks $pin }
}
set_clock_uncertainty -hold [expr {0.05 + $port_hold_margin}] $port_clocks
puts "eco: [llength $port_clocks] port registers get $port_hold_margin ns more hold margin"
report_stage_timing route ""
report_clock_tree route $report_dir $corners
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup [sta::worst_slack_scene $slow max]
set hold [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min])}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, load or fanout violations" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $limits]

# Each net by its pins and where they stand, to find the nets that the repair touches
proc net_signatures {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

set bare [bare_ports]
puts "eco: [llength $bare] ports meet logic without a buffer: [lmap port $bare { $port getName }]"
set bare [llength $bare]

# Mend each clock leaf whose routed wire is long: a stronger driver, and a buffer beside its far sinks. The
# tree builder joined registers on the far side of a macro row to leaves in a channel, and the detour broke
# sign-off's clock slew limit at the far registers (run record r09).
set long_leaves [mend_long_clock_leaves $clock_leaf_wire $clock_leaf_reach $clock_leaf_buffer]
puts "eco: [llength $long_leaves] clock leaves over $clock_leaf_wire um mended, with their far sinks: $long_leaves"

if {$setup >= 0 && $hold >= 0 && $limits == 0 && $bare == 0 && [llength $long_leaves] == 0} {
    puts "eco: nothing to repair, the routed layout is final"
} else {
    set before [net_signatures]

    # Repair on the extracted wires, then legalize the new and resized cells among the fill
    remove_fillers
    global_route -start_incremental
    buffer_bare_ports $port_buffer $port_buffer_inset * {}
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement

    # Take the wires off every net whose pins changed, and route those nets again
    set touched 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "eco: $touched nets rerouted"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
    global_connect
}

# Write the final layout and netlist
set antennas [check_antennas -report_file $report_dir/final.antenna.rpt]
puts "eco: $antennas antenna violations"
save_stage final
write_verilog $build_dir/final/ananas_trg.v
