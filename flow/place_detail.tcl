# Ananas-TRG detailed placement and timing repair

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/ties.tcl
open_stage gplace

# Mend slew, load and fanout, the scan enable's tree included
estimate_parasitics -placement
repair_design

# Legalize, repair setup, then share the ties that repair gave each pin and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
share_tie_cells $tie_fanout $tie_span
detailed_placement
check_placement

report_stage_timing place
report_design_area > $report_dir/place.area.rpt
save_stage place
