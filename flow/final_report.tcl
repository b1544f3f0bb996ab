# Ananas-TRG final layout report

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/trees.tcl
source $flow_dir/../scripts/clock_report.tcl
set ::clock_tree_built 1
open_stage final

# Time the final layout on sign-off's extraction
read_parasitics $build_dir/final/parasitics
report_stage_timing final ""
report_clock_tree final $report_dir $corners
report_tree_delays final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt

# Count the ports that meet logic without a buffer
set bare [bare_ports]
set channel [open $report_dir/final.figures a]
puts $channel "bare_ports [llength $bare]"
close $channel
puts "final: [llength $bare] ports meet logic without a buffer: [lmap port $bare { $port getName }]"
