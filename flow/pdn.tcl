# Ananas-TRG power grid

source [file join [file dirname [info script]] lib flow.tcl]
open_stage floorplan

# Join every supply pin, the macros' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails under the north-south TopMetal1 straps that are the block's pins
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross each macro's upright Metal4 supply pins with a few Metal5 straps, leaving the rest of Metal5 for signals
foreach {kind master} [list 2p $sram_2p 1p $sram_1p] {
    lassign $macro_strap($kind) offset pitch spacing
    define_pdn_grid -name macro_$kind -macro -cells $master -grid_over_boundary
    add_pdn_stripe -grid macro_$kind -layer Metal5 -width $macro_strap_width -pitch $pitch -offset $offset \
        -spacing $spacing
    add_pdn_connect -grid macro_$kind -layers {Metal4 Metal5}
    add_pdn_connect -grid macro_$kind -layers {Metal5 TopMetal1}
}

pdngen

# Stop on any break in either supply
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}

save_stage pdn
