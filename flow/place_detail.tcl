# Ananas-TRG detailed placement and timing repair

source [file join [file dirname [info script]] lib flow.tcl]
open_stage gplace

# Mend slew, load and fanout, the scan enable's tree included
estimate_parasitics -placement
repair_design

# Legalize, then repair setup and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage_timing place
report_design_area > $report_dir/place.area.rpt
save_stage place
