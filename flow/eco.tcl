# Ananas-TRG routed-layout ECO

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/balance.tcl
source $flow_dir/lib/rebalance.tcl
source $flow_dir/../scripts/clock_report.tcl
set ::clock_tree_built 1

# Two rounds: the first reads the routed layout and may balance the clock tree, the second reads the first's
# layout on its own extraction and repairs what the first round's rerouting moved. Balancing in one round
# only left a hold miss of 13 ps at the fast corner in final, on a scan path whose capture clock the
# rerouted tree had moved (run record r12, trial b). On the layouts of runs r10 and r11 the second round
# finds nothing to repair.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_round $::env(ECO_ROUND)
open_stage $eco_input
set block [ord::get_db_block]

# Time the routed layout as sign-off does, on its extraction at each corner. The router's own extraction
# gave a quarter of the wire resistance, so the ECO repaired against wires that were too fast (design
# review, R-8).
read_parasitics $build_dir/$eco_input/parasitics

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
report_stage_timing $eco_input ""
report_clock_tree $eco_input $report_dir $corners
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

# Balance the core clock's tree again by buffer size on the extracted wires, where routing widened the
# registers' arrivals past the window of the tree stage, when the settings ask for it. Routing moved single
# registers by up to 0.3 ns against the tree stage's estimate in the trials of run record r12.
set times [lsort -real [dict values [register_clock_arrivals core_clk slow]]]
set spread [expr {[lindex $times end] - [lindex $times 0]}]
puts [format "eco: core_clk registers %.3f to %.3f ns at the slow corner, spread %.3f ns" [lindex $times 0] [lindex $times end] $spread]

set balance [expr {$eco_round == 1 && $clock_balance_eco > 0 && $spread > $clock_balance_width}]

# Balance the clock trees on the routed layout's extraction (flow/lib/rebalance.tcl), in both rounds: size
# and move buffers for a window of this width (0 for no balancing), which starts in the first round no more
# than the bias below the densest span of the arrivals, for a shorter mean latency. With removal on, the
# first round takes out single-load buffers first, moving a load no farther than the reach to another net
# and making no new connection longer than the span (um). A buffer above registers outside both ends of the
# window is sized too unless strict. Off: in the six trials of run record r14 the routed spread came to
# 0.258 ns in final at best, with its utilization over the specification's 54%, and to 0.407 ns in base.
set rebalance_width 0.0
set rebalance_bias 0.04
set rebalance_reach 150.0
set rebalance_span 300.0
set rebalance_remove 0
set rebalance_strict 0
set rebalance [expr {$rebalance_width > 0}]

# Recover area and power in the first round: cells on paths with more setup slack than the margin get
# smaller, the port paths aside, which the block's timing views describe. On the layouts of runs r10 and
# r11 this took 3,785 and 4,277 um2 of cells off with 0.30 ns of setup slack kept at the slow corner, which
# brings final under the specification's 54% utilization (run record r13).
set area_recovery_margin 0.3
set recover [expr {$eco_round == 1 && $area_recovery_margin > 0}]

if {$setup >= 0 && $hold >= 0 && $limits == 0 && $bare == 0 && [llength $long_leaves] == 0 && !$balance && !$recover
    && !$rebalance} {
    puts "eco: nothing to repair, the routed layout is final"
} else {
    set before [net_signatures]

    # Repair on the extracted wires, then legalize the new and resized cells among the fill
    remove_fillers
    global_route -start_incremental
    if {$balance} {
        set history [balance_clock_tree core_clk slow $tree_masters_by_size $clock_balance_width $clock_balance_margin \
            $clock_balance_eco $clock_balance_max_slew $clock_balance_keep $fanout_limit 0]
        puts "eco: core_clk balanced by size, registers from earliest to latest by pass: $history"
    }
    if {$recover} {
        set held [hold_port_paths]
        repair_timing -recover_power 100 -setup_margin $area_recovery_margin
        foreach inst $held { $inst setDoNotTouch 0 }
        puts "eco: area recovered with [llength $held] cells of the port paths held"
    }
    # Balance after the area recovery, which was taken back in final when it ran on the balanced tree,
    # because one endpoint came to its margin (run record r14)
    if {$rebalance} {
        set reach [expr {round($rebalance_reach * [$block getDbUnitsPerMicron])}]
        set span [expr {round($rebalance_span * [$block getDbUnitsPerMicron])}]
        foreach clock {core_clk apb_clk} {
            set times [dict values [register_clock_arrivals $clock slow]]
            set first [tcl::mathfunc::min {*}$times]
            set bias [expr {$eco_round == 1 ? $rebalance_bias : 0.0}]
            set low [expr {max($first, [densest_window $times $rebalance_width] - $bias)}]
            set high [expr {$low + $rebalance_width}]
            if {$eco_round == 1 && $rebalance_remove} {
                lassign [remove_single_load_buffers $clock $tree_masters_by_size $clock_balance_keep $low $high \
                    $clock_balance_max_slew $reach $fanout_limit $span] removed kept
                puts "eco: $clock, $removed single-load buffers taken out, $kept kept"
            }
            set history [size_for_window $clock $tree_masters_by_size $clock_balance_keep $rebalance_width 8 \
                $clock_balance_max_slew $bias $rebalance_strict]
            puts "eco: $clock sized for the window, registers from earliest to latest by pass: $history"
        }
    }
    buffer_bare_ports $port_buffer $port_buffer_inset * {}
    repair_design
    repair_timing -setup

    # In the second round, mend hold only where it fails: the repair also pads endpoints that meet hold
    # narrowly, and after balancing it put 416 delay cells on them in final, 0.24% of the cells' area (run
    # record r14), where run r13's second round had nothing to repair
    set hold [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min])}]
    if {$eco_round == 1 || $hold < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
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

    # Protect the gates of the rerouted nets, as the routing stage does
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
    global_connect
}

# Rename nets whose names hold an escaped character other than a bracket
# Repair names a net it splits from the net's own name, and from u_charge[5].u_buffer._2217_ it made
# u_charge\_5\_.u_buffer._2217__split23681, which OpenSTA's SPEF reader refuses in sign-off.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {\\[^][]} $name]} continue
    set base [regsub -all {\\([^][])} $name {\1}]
    set new $base
    for {set index 1} {[$block findNet $new] ne "NULL"} {incr index} { set new ${base}_$index }
    $net rename $new
    incr renamed
}
puts "eco: $renamed nets renamed"

# Write the final layout and netlist
set antennas [check_antennas -report_file $report_dir/final.antenna.rpt]
puts "eco: $antennas antenna violations"
save_stage $eco_output
if {$eco_output eq "final"} { write_verilog $build_dir/final/ananas_trg.v }
