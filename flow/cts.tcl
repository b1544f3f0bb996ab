# Ananas-TRG clock trees and post-tree repair

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/ties.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/trees.tcl
source $flow_dir/lib/balance.tcl
source $flow_dir/../scripts/clock_report.tcl
open_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock_net [[$block findBTerm clk] getNet]

# Give each channel a branch of its own, rooted at the column gap, for its SRAMs' clock pins and capture registers
proc charge_buffer {layer} {
    [ord::get_db_block] findInst "u_charge\\\[$layer\\\].u_buffer.u_sram.u_macro"
}
foreach {channel layers} $channel_layers {
    lassign [lmap layer [lrange $layers 0 2] { charge_buffer $layer }] west east below
    set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    set y [expr {([[$west getBBox] yMin] + [[$below getBBox] yMax]) / 2}]
    set pins {}
    foreach layer $layers {
        set macro [charge_buffer $layer]
        lappend pins {*}[macro_clock_pins $macro]
        foreach register [capture_registers $macro] { lappend pins [$register findITerm CLK] }
    }
    add_clock_buffer clk_channel_$channel $branch_buffer $core_clock_net $x $y $pins
    puts "cts: channel $channel branch takes [llength $pins] clock pins at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# Give the band map its own branch beside its pins too
set band_map [$block findInst u_band_map.u_sram.u_macro]
set pins [macro_clock_pins $band_map]
foreach register [capture_registers $band_map] { lappend pins [$register findITerm CLK] }
set box [$band_map getBBox]
add_clock_buffer clk_band_map $branch_buffer $core_clock_net [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {[$box yMin] - round(6 * $dbu)}] $pins
detailed_placement

# Build both trees with leaves inside the fanout limit, and bound the skew so that the builder
# balances the tree instead of spending skew on paths. The builder's own skew on purpose and its useful
# skew are turned off, because with them it left the registers 0.8 ns apart at a mean latency of
# 2.57 ns, against 0.56 ns at 1.91 ns without (design review, R-7). Copies of the clock gates are not
# allowed, because with them the builder kept to one family of buffers, and the tree came out 0.5 ns
# longer with the strip port registers 0.4 ns from the mean arrival (run record r06).
set_cts_config -sink_clustering_size $clock_cluster_size
clock_tree_synthesis -max_skew $clock_max_skew -may_skew 0 -useful_skew 0 -no_gate_clones
if {$gate_buffer_reach > 0} {
    set pulled [pull_gate_buffers $gate_buffer_reach]
    puts "cts: [llength $pulled] buffers that a clock gate drives alone moved beside their gate"
    detailed_placement
}
estimate_parasitics -placement

# Clock each SRAM ahead of its capture registers, for the read path's margin
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    lassign [lead_macro_clock $inst $sram_clock_lead slow $sram_clock_buffer $sram_buffer_delay $fanout_limit] \
        net capture target
    puts [format "cts: %s clocked from %s, capture registers at %.3f ns" [$inst getName] $net $capture]
}
detailed_placement

# Bring the registers of late clock gates nearer the mean arrival
estimate_parasitics -placement
set moved [advance_late_gates slow $gate_lateness_limit $fanout_limit]
puts "cts: [llength $moved] clock gates moved up the tree: $moved"
detailed_placement

# Balance the core clock's tree by buffer size, moving late branches up a level and taking out late
# single-load buffers, then take out every other single-load buffer whose removal widens nothing. Off in
# this release: the balanced tree's spread of 0.26 to 0.34 ns at this stage became 0.43 to 0.57 ns on the
# routed layouts of four of the five trials of run record r12.
if {$clock_balance_passes > 0} {
    set history [balance_clock_tree core_clk slow $tree_masters_by_size $clock_balance_width $clock_balance_margin \
        $clock_balance_passes $clock_balance_max_slew $clock_balance_keep $fanout_limit]
    puts "cts: core_clk balanced, registers from earliest to latest by pass: $history"
    lassign [trim_single_load_clock_buffers core_clk slow $clock_balance_keep $clock_balance_width 0.0] removed kept
    puts "cts: $removed single-load clock buffers taken out, $kept kept for balance"
    detailed_placement
}

# Hang the clock gates that the tree builder moved, up to 890 um, on a scan-enable leaf near their new place
foreach prefix {se_tree rst_tree_core} {
    puts "cts: [rehome_tree_loads $prefix $tree_rehome_reach $fanout_limit] loads of $prefix moved to a nearer leaf"
}
if {$tree_leaf_resize} {
    foreach prefix {se_tree rst_tree_core} {
        puts "cts: [resize_tree_leaves $prefix $tree_masters] leaves of $prefix sized again for their loads"
    }
    detailed_placement
}

# Port budgets follow the tree, so read the constraints again against the built clocks
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Mend slew, load and fanout, then setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Mend hold at both corners with a margin for the SRAMs' inputs
repair_timing -hold -hold_margin $hold_margin
share_tie_cells $tie_fanout $tie_span

# Buffer every port that hold repair left meeting logic, beside its pin
set count [buffer_bare_ports $port_buffer $port_buffer_inset * {}]
puts "cts: $count ports buffered after hold repair"

# Split any net that repair left over the fanout limit, the scan enable's tree included
foreach item [fanout_violations $fanout_limit] {
    lassign $item net loads
    puts "cts: $net drives $loads pins, split by [split_fanout $net $fanout_limit $fanout_buffer] buffers"
}
detailed_placement
check_placement

# Report the tree and timing
estimate_parasitics -placement
report_stage_timing cts
report_clock_tree cts $report_dir $corners
report_tree_delays cts
report_design_area > $report_dir/cts.area.rpt
report_cts -out_file $report_dir/cts.tree.rpt
save_stage cts
