# Ananas-TRG global placement and scan stitching

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/scan.tcl
open_stage pdn

# Place for timing, with the ports' budgets against an estimated tree
global_placement -timing_driven -density $place_density

# Stitch the chains by where the flops landed
stitch_scan_chains clk $scan_chains_core apb_clk $scan_chains_apb

report_stage_timing gplace
save_stage gplace
write_verilog $build_dir/gplace/ananas_trg.v
