# Ananas-TRG routing

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/ties.tcl
set ::clock_tree_built 1
open_stage cts

# Route globally, and stop where overflow shows a placement to mend at its own stage
set congestion $report_dir/route.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
lassign [count_overflow $congestion] edges tracks
report_stage_timing global_route -global_routing
set channel [open $report_dir/global_route.figures a]
puts $channel "overflow_edges $edges\noverflow_tracks $tracks"
close $channel
puts "route: $edges gcell edges over their derated capacity by $tracks tracks"
if {$tracks > $overflow_limit} { error "global routing overflows by $tracks tracks, over the limit of $overflow_limit" }

# Repair setup, then hold with the SRAMs' margin, on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
share_tie_cells $tie_fanout $tie_span
detailed_placement
global_route -end_incremental
report_stage_timing route_repair -global_routing

# Protect the gates of long nets with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/route.antenna_global.rpt

# Fill the rows with plain fill cells ahead of detailed routing, since decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement

# Route in detail on Metal1 to Metal5
detailed_route -output_drc $report_dir/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
set antennas [check_antennas -report_file $report_dir/route.antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"
global_connect
save_stage route
write_verilog $build_dir/route/ananas_trg.v
