# Ananas-TRG floorplan

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/scan.tcl

# Read the technology, cells, macros, libraries and netlist
source $flow_dir/settings.tcl
source $flow_dir/lib/views.tcl
foreach file [layout_lefs [list $sram_2p $sram_1p]] {
    read_lef $file
}
source $flow_dir/setup.tcl
read_verilog $::env(NETLIST)
link_design ananas_trg
read_sdc $::env(LAYOUT_SDC)

# Size the core in whole sites and rows
set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x $core_margin_x
set core_y $core_margin_y
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_rules

# Find the macros by their place in the hierarchy
set charge_buffers {}
set band_map ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_charge\W*(\d+)\W*\.u_buffer\.u_sram\.u_macro$} $name -> layer]} {
        dict set charge_buffers $layer $inst
    } elseif {[regexp {u_band_map\.u_sram\.u_macro$} $name]} {
        set band_map $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $charge_buffers] != 8 || $band_map eq ""} {
    error "expected eight charge buffers and one band map, found [dict size $charge_buffers] and [llength $band_map]"
}

# Stack the charge buffers against the north edge, pins facing their channels
set buffer_master [[dict get $charge_buffers 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set west_x [expr {$core_x + round($array_west / $site_width) * $site_width}]
set east_x [expr {$west_x + $buffer_width + $column_gap}]
set row_top [expr {$core_y + $core_height}]
lassign $channel_widths north_channel south_channel
set row_gaps [list $north_channel $back_gap $south_channel 0]
set row_orients {R0 MX R0 MX}
set channels {}
for {set row 0} {$row < 4} {incr row} {
    set y [expr {$row_top - $buffer_height}]
    foreach layer [list [expr {2 * $row}] [expr {2 * $row + 1}]] x [list $west_x $east_x] {
        place_macro -macro_name [[dict get $charge_buffers $layer] getName] -exact \
            -location [list $x $y] -orientation [lindex $row_orients $row]
    }
    set row_top [expr {$y - [lindex $row_gaps $row]}]
    if {$row in {0 2}} { lappend channels [list $row_top $y] }
}

# Put the band map flush with the west column's east side
set map_width [expr {double([[$band_map getMaster] getWidth]) / $dbu}]
set map_x [expr {round(($west_x + $buffer_width - $map_width) * $dbu) / double($dbu)}]
place_macro -macro_name [$band_map getName] -exact -location [list $map_x [expr {$core_y + $band_map_south}]] \
    -orientation R0
foreach inst [concat [dict values $charge_buffers] [list $band_map]] {
    $inst setPlacementStatus FIRM
}

# Keep rows clear of the macros' edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep Metal1 wires off the macros' edges. The router holds a wire to the narrow-line spacing of 0.18 um
# from a macro's Metal1 blockage, where the PDK asks 0.22 um beside a wide shape (M1.e), and a channel
# track 0.29 um from the macro edge broke that rule (run record r08).
set metal1 [[ord::get_db_tech] findLayer Metal1]
set clearance [expr {round($macro_metal1_clearance * $dbu)}]
foreach inst [concat [dict values $charge_buffers] [list $band_map]] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
}

# Leave the gap between the columns to the clock and the fetch addresses, without rows
set array_south $row_top
set gap_west [expr {round(($west_x + $buffer_width) * $dbu)}]
set gap_east [expr {round($east_x * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east} {
        odb::dbRow_destroy $row
    }
}

# Thin out the gap between the backs of the middle rows
set back_south [expr {$core_y + $core_height - 2 * $buffer_height - $north_channel - $back_gap}]
create_blockage -region [list $west_x $back_south [expr {$east_x + $buffer_width}] [expr {$back_south + $back_gap}]] \
    -max_density $gap_blockage_density

# Thin out the channels' west mouths, where the strip buses meet the channels' own wiring. The rows that
# hold the capture registers stay out of it, because fixed cells may not lie under a blockage.
set capture_band [expr {4 * $row_height + 1.0}]
foreach channel $channels {
    lassign $channel low high
    create_blockage -region [list [expr {$west_x - $mouth_reach}] [expr {$low + $capture_band}] \
        [expr {$west_x + $mouth_reach}] [expr {$high - $capture_band}]] -max_density $mouth_density
}

# Take the pins from the committed pin placement, which both revisions share, or place them by region when
# it is being made again (PIN_PLACEMENT empty)
if {$::env(PIN_PLACEMENT) ne ""} {
    source $::env(PIN_PLACEMENT)
    puts "floorplan: pins from $::env(PIN_PLACEMENT)"
} else {
    # Put the core clock in the middle of the south edge
    place_pin -pin_name clk -layer $clock_pin_layer -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

    # Keep each interface on its own edge
    proc pin_region {key} {
        lassign $::pin_region($key) edge low high
        set offset [expr {$edge in {left right} ? $::core_margin_y : $::core_margin_x}]
        return "$edge:[expr {$low + $offset}]-[expr {$high + $offset}]"
    }
    proc strip_ports {layers} {
        set names {}
        foreach layer $layers {
            lappend names "strip_valid\[$layer\]"
            foreach {bus width} {strip_group 7 strip_charge 24 strip_bcid 12} {
                for {set bit [expr {$width * $layer}]} {$bit < $width * ($layer + 1)} {incr bit} {
                    lappend names "$bus\[$bit\]"
                }
            }
        }
        return $names
    }
    set_io_pin_constraint -pin_names [get_ports {pad_data[*] pad_valid[*] pad_sof}] -region [pin_region pad]
    set_io_pin_constraint -pin_names [get_ports [strip_ports {0 1 2 3}]] -region [pin_region strip_north]
    set_io_pin_constraint -pin_names [get_ports [strip_ports {4 5 6 7}]] -region [pin_region strip_south]
    set_io_pin_constraint -pin_names [get_ports {cand_*}] -region [pin_region cand]
    set_io_pin_constraint -pin_names [get_ports {apb_*}] -region [pin_region apb]
    set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_*}] -region [pin_region test]
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

# Swap in scan flops before the grid is built
replace_scan_flops

# Fix each SRAM's read capture registers in the rows beside its data pins, since the read leaves under a
# nanosecond of the period for the wire to them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_step [expr {round($row_height * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat [dict values $charge_buffers] [list $band_map]] {
    set box [$inst getBBox]
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} { lappend registers [list $pin_x [$load getInst]] }
        }
    }

    # Fill the nearest row first, spilling into the next one where two registers would overlap
    set row_ys {}
    foreach y [lsort -integer [dict keys $rows]] {
        if {[$inst getOrient] eq "R0" && $y + $row_step <= [$box yMin] - $halo} { set row_ys [linsert $row_ys 0 $y] }
        if {[$inst getOrient] eq "MX" && $y >= [$box yMax] + $halo} { lappend row_ys $y }
    }
    set ends {}
    set core_left [[$block getCoreArea] xMin]
    set site [expr {round($site_width * $dbu)}]
    foreach item [lsort -integer -index 0 $registers] {
        lassign $item pin_x register
        set width [[$register getMaster] getWidth]
        set x [expr {$core_left + (($pin_x - $width / 2 - $core_left) / $site) * $site}]
        foreach y [lrange $row_ys 0 3] {
            if {[dict exists $ends $y] && $x < [dict get $ends $y]} continue
            set orient ""
            foreach piece [dict get $rows $y] {
                lassign $piece low high row_orient
                if {$x >= $low && $x + $width <= $high} { set orient $row_orient }
            }
            if {$orient eq ""} continue
            $register setOrient $orient
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            dict set ends $y [expr {$x + $width}]
            break
        }
        if {[$register getPlacementStatus] ne "FIRM"} { error "no room for [$register getName] beside [$inst getName]" }
    }
    puts "capture: [llength $registers] registers fixed beside [$inst getName]"
}

save_stage floorplan
