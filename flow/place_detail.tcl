# Ananas-TRG detailed placement and timing repair

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/ties.tcl
source $flow_dir/lib/ports.tcl
open_stage gplace

# Mend slew, load and fanout, the scan enable's tree included
estimate_parasitics -placement
repair_design

# Legalize, repair setup, then share the ties that repair gave each pin and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
share_tie_cells $tie_fanout $tie_span

# Buffer the APB, reset and scan output ports beside their pins
set count [buffer_bare_ports $port_buffer $port_buffer_inset $port_buffer_buses {}]
puts "place: $count ports buffered, [llength [bare_ports]] left to hold repair"
detailed_placement
check_placement

report_stage_timing place
report_design_area > $report_dir/place.area.rpt
save_stage place

# Estimate congestion by a global route that the saved database leaves out
set congestion $report_dir/place.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion
set edges 0
set tracks 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> over]} {
            incr edges
            incr tracks $over
        }
    }
    close $channel
}
set channel [open $report_dir/place.figures a]
puts $channel "overflow_edges $edges\noverflow_tracks $tracks"
close $channel
puts "place congestion: $edges gcell edges over their derated capacity by $tracks tracks"
