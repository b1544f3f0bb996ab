# Ananas-TRG floorplan and scan check

source [file join [file dirname [info script]] layout_session.tcl]
set die [$block getDieArea]
set core [$block getCoreArea]
# ECO 1 changes final's layout in metal only, so it is held to final's targets
set variant [string map {eco1 final} $::env(VARIANT)]

# Utilization of standard cells and macros over the core
set cell_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {[info exists utilization_max($variant)]} {
    result utilization [expr {$utilization <= $utilization_max($variant)}] "$text, at most $utilization_max($variant)%"
} else {
    set low [expr {$utilization_target($variant) - $utilization_tolerance($variant)}]
    set high [expr {$utilization_target($variant) + $utilization_tolerance($variant)}]
    result utilization [expr {$utilization >= $low && $utilization <= $high}] "$text, target $low to $high%"
}

# Outline about 1.6 to 1, long side east to west
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
result outline [expr {$ratio >= $outline_ratio_min && $ratio <= $outline_ratio_max}] \
    [format "die %.2f x %.2f um, %.2f to 1, allowed %.2f to %.2f" $die_width $die_height $ratio \
    $outline_ratio_min $outline_ratio_max]

# Find the macros by their place in the hierarchy
set charge_buffers {}
set band_map ""
foreach inst $macros {
    if {[regexp {u_charge\W*(\d+)\W*\.u_buffer\.u_sram\.u_macro$} [$inst getName] -> layer]} {
        dict set charge_buffers $layer $inst
    } elseif {[regexp {u_band_map\.u_sram\.u_macro$} [$inst getName]]} {
        set band_map $inst
    }
}
result "macro count" [expr {[dict size $charge_buffers] == 8 && $band_map ne ""}] \
    "[dict size $charge_buffers] charge buffers and [llength $band_map] band map"

# Charge buffers two by four against the north edge, band map flush with the west column
set misplaced {}
if {[dict size $charge_buffers] == 8 && $band_map ne ""} {
    set buffer_master [[dict get $charge_buffers 0] getMaster]
    set width [microns [$buffer_master getWidth]]
    set height [microns [$buffer_master getHeight]]
    set site_width 0.48
    set west [expr {[microns [$core xMin]] + round($array_west / $site_width) * $site_width}]
    set top [microns [$core yMax]]
    set gaps [list [lindex $channel_widths 0] $back_gap [lindex $channel_widths 1] 0]
    set orients {R0 MX R0 MX}
    for {set row 0} {$row < 4} {incr row} {
        set y [expr {$top - $height}]
        foreach layer [list [expr {2 * $row}] [expr {2 * $row + 1}]] x [list $west [expr {$west + $width + $column_gap}]] {
            set inst [dict get $charge_buffers $layer]
            set box [$inst getBBox]
            if {abs([microns [$box xMin]] - $x) > 0.01 || abs([microns [$box yMin]] - $y) > 0.01} {
                lappend misplaced [format "layer %d at (%.2f, %.2f), planned (%.2f, %.2f)" $layer \
                    [microns [$box xMin]] [microns [$box yMin]] $x $y]
            }
            if {[$inst getOrient] ne [lindex $orients $row]} {
                lappend misplaced "layer $layer in [$inst getOrient], planned [lindex $orients $row]"
            }
        }
        set top [expr {$y - [lindex $gaps $row]}]
    }
    set box [$band_map getBBox]
    set map_y [expr {[microns [$core yMin]] + $band_map_south}]
    if {abs([microns [$box xMax]] - ($west + $width)) > 0.01 || abs([microns [$box yMin]] - $map_y) > 0.01} {
        lappend misplaced [format "band map at (%.2f, %.2f)" [microns [$box xMin]] [microns [$box yMin]]]
    }
    if {[$band_map getOrient] ne "R0"} { lappend misplaced "band map in [$band_map getOrient]" }
}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} { lappend misplaced "[$inst getName] in [$inst getOrient]" }
}
result "macro places" [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join $misplaced {; }] : "charge buffers, band map and orientations as planned"}]

# Read capture registers within reach of their SRAM data pins
set far {}
set captured 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} continue
            incr captured
            set box [[$load getInst] getBBox]
            set dx [expr {max(0, max([$box xMin] - $pin_x, $pin_x - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - $pin_y, $pin_y - [$box yMax]))}]
            if {[microns [expr {$dx + $dy}]] > $capture_reach} { lappend far [[$load getInst] getName] }
        }
    }
}
result "capture registers" [expr {$captured > 0 && [llength $far] == 0}] \
    "$captured registers on SRAM outputs, [llength $far] beyond $capture_reach um of their pin[expr {[llength $far] ? ": [join [lrange $far 0 4] {, }]" : ""}]"

# No row, and once legalized no cell, inside a macro's keep-out
proc keep_out_hits {box macros halo} {
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach row [$block getRows] {
    if {[keep_out_hits [$row getBBox] $macros $halo]} { lappend intruders [$row getName] }
}
set legalized [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "gplace"}]
if {$legalized} {
    foreach inst $cells {
        if {[keep_out_hits [$inst getBBox] $macros $halo]} { lappend intruders [$inst getName] }
    }
}
result "keep-outs" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows[expr {$legalized ? " and cells" : ""}] within $macro_halo um of a macro[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]"

# Partial blockages between the middle rows' backs and at both channels' west mouths, and no rows in the
# gap between the columns
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr partial }
}
set gap_rows 0
if {[dict size $charge_buffers] == 8} {
    set gap_west [[[dict get $charge_buffers 0] getBBox] xMax]
    set gap_east [[[dict get $charge_buffers 1] getBBox] xMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east} {
            incr gap_rows
        }
    }
}
result blockages [expr {$partial == 3 && $gap_rows == 0}] \
    "$partial partial blockages, planned 1 between the middle rows' backs and 2 at the channel mouths; $gap_rows rows in the gap between the columns"

# Each interface on its own edge, nothing on the north edge
proc pin_edge {box} {
    global die
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}
proc pin_box {port} {
    foreach pin [$port getBPins] {
        return [$pin getBBox]
    }
    return ""
}
set layer_names {}
set wrong {}
set north 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set box [pin_box $port]
    if {$box eq ""} { lappend wrong "$name unplaced"; continue }
    set edge [pin_edge $box]
    if {$edge eq "top"} { incr north }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] { dict set layer_names [[$shape getTechLayer] getName] 1 }
    }
    switch -glob $name {
        pad_* { set key pad }
        strip_* {
            regexp {\[(\d+)\]} $name -> bit
            set width [expr {[string match strip_valid* $name] ? 1 : [string match strip_group* $name] ? 7 :
                [string match strip_charge* $name] ? 24 : 12}]
            set key [expr {$bit / $width < 4 ? "strip_north" : "strip_south"}]
        }
        cand_* { set key cand }
        apb_* { set key apb }
        clk { set key clk }
        default { set key test }
    }
    if {$key eq "clk"} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$edge ne "bottom" || abs($x - $middle) > 2 * $dbu} { lappend wrong "clk at [microns $x] on $edge" }
        continue
    }
    lassign $pin_region($key) want low high
    set offset [expr {$want in {left right} ? [microns [$core yMin]] : [microns [$core xMin]]}]
    set along [expr {$want in {left right} ? [microns [expr {([$box yMin] + [$box yMax]) / 2}]] :
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    if {$edge ne $want || $along < $low + $offset || $along > $high + $offset} {
        lappend wrong [format "%s on %s at %.2f, planned %s %.0f to %.0f" $name $edge $along $want $low $high]
    }
}
result "north edge" [expr {$north == 0}] "$north signal pins on the north edge"
result "pin sides" [expr {[llength $wrong] == 0}] \
    "[llength $wrong] pins off their edge or region[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ""}]"

# Signals on Metal1 to Metal5 only
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $allowed_signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $allowed_signal_layers 1]] getRoutingLevel]
set outside {}
foreach layer [concat $signal_layers [dict keys $layer_names]] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $lowest || $level > $highest} { lappend outside $layer }
}
set decoder [odb::dbWireDecoder]
set wire_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op ni $wire_ops} continue
        set level [[$decoder getLayer] getRoutingLevel]
        if {$level > $highest} { lappend outside "[$net getName] on [[$decoder getLayer] getName]" ; break }
    }
}
result "routing layers" [expr {[llength $outside] == 0}] \
    "signals on $signal_layers, pins on [lsort [dict keys $layer_names]][expr {[llength $outside] ? ", outside: [join [lrange $outside 0 4] {, }]" : ""}]"

# Trace each scan chain from scan_in to scan_out
proc clock_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set iterm ""
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} { set iterm $input; break }
        }
        if {$iterm eq ""} { return "" }
    }
}
# Loads of a net, through the buffers and inverter pairs that repair adds
proc net_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [expr {[string match sg13g2_inv_* $master] ? [$inst findITerm Y] : [$inst findITerm X]}]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            if {[$output getNet] ne "NULL"} { lappend loads {*}[net_through_buffers [$output getNet]] }
        } else {
            lappend loads $iterm
        }
    }
    foreach port [$net getBTerms] { lappend loads $port }
    return $loads
}

# Count the scan flops, spares aside, which are in no chain
set scan_flops 0
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
set expected [list]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} { lappend expected clk }
for {set chain 0} {$chain < $scan_chains_apb} {incr chain} { lappend expected apb_clk }
set stitched 0
set chain_faults {}
for {set chain 0} {$chain < [llength $expected]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] missing"; continue }
    set net [$port getNet]
    set domains {}
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
        set next ""
        foreach load [net_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set ended 1 }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$ended} break
        if {$next eq "" || [incr length] > $scan_flops} {
            set seen {}
            foreach iterm [$net getITerms] { lappend seen "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]([[[$iterm getInst] getMaster] getName])" }
            lappend chain_faults "chain $chain broken after $length flops at [$net getName]: [lrange $seen 0 5]"
            break
        }
        dict set domains [clock_source [$next findITerm CLK]] 1
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { lappend chain_faults "chain $chain: [$next getName] has no Q net"; break }
    }
    incr stitched $length
    set domain [dict keys $domains]
    if {$domain ne [lindex $expected $chain]} { lappend chain_faults "chain $chain on {$domain}, planned [lindex $expected $chain]" }
    if {$last ne ""} {
        set functional {}
        foreach load [net_through_buffers [[$last findITerm Q] getNet]] {
            if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] ne "SCD"} { lappend functional $load }
        }
        if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D" &&
            [clock_source [[[lindex $functional 0] getInst] findITerm CLK]] eq [clock_source [$last findITerm CLK]]} {
            lappend chain_faults "chain $chain ends on [$last getName], which only feeds the next stage in its domain"
        }
    }
    puts "chain $chain: $length flops on {$domain}"
}
result "scan chains" [expr {[llength $chain_faults] == 0 && $stitched == $scan_flops}] \
    "$stitched of $scan_flops scan flops in [llength $expected] chains[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 4] {; }]" : ""}]"

finish check_floorplan
