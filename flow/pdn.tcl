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

# Take the strap-to-rail via stacks, with their landing pads, out of each channel's west mouth and out of
# the column gap from the band map to the north edge. Each stack blocks two or three tracks on each layer
# that it passes, and the buses into the channels and through the gap need every one of them. The rails
# there stay fed from the stacks on either side, and the macros' own grids are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_column {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getBBox]
    if {[regexp {u_charge\W*(\d+)\W*\.u_buffer\.u_sram\.u_macro$} [$inst getName] -> layer] && $layer % 2 == 0} {
        lappend west_column [list [[$inst getBBox] yMin] [$inst getBBox]]
    }
    if {[regexp {u_band_map} [$inst getName]]} { set band_map_top [[$inst getBBox] yMax] }
}
set west_column [lmap item [lsort -integer -index 0 $west_column] { lindex $item 1 }]
set via_free {}
lassign $via_free_mouth west east
foreach below [lrange $west_column 0 end-1] above [lrange $west_column 1 end] {
    if {[$above yMin] - [$below yMax] <= round($back_gap * $dbu)} continue
    lappend via_free [list [expr {[$below xMin] - round($west * $dbu)}] [$below yMax] \
        [expr {[$below xMin] + round($east * $dbu)}] [$above yMin]]
    lappend via_free [list [expr {[$below xMin] - round($west * $dbu)}] [expr {[$below yMax] - round($via_free_rise * $dbu)}] \
        [expr {[$below xMin] - round($macro_halo * $dbu)}] [expr {[$above yMin] + round($via_free_rise * $dbu)}]]
}
set gap_west [[lindex $west_column 0] xMax]
lappend via_free [list [expr {$gap_west - round($via_free_gap * $dbu)}] $band_map_top \
    [expr {$gap_west + round(($column_gap + $via_free_gap) * $dbu)}] [[lindex $west_column end] yMax]]
set removed 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set over_macro 0
            foreach macro $macros {
                if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} { set over_macro 1 }
            }
            if {$over_macro} continue
            foreach area $via_free {
                lassign $area x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $removed via and pad shapes taken out of [llength $via_free] areas at the channels' mouths and the column gap"

# Stop on any break in either supply
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}

save_stage pdn
