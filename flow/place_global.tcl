# Ananas-TRG global placement and scan stitching

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/trees.tcl
source $flow_dir/lib/spares.tcl
open_stage pdn

# Keep each centroid unit beside the channel mouths that its layers' read buses leave by, the west
# column's units west of the array and the east column's east of it. Left to the placer, units filled the
# channels' east ends or sat in the south band, and drew their read buses through the mouths and the gap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {name box pattern} $unit_regions {
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
        [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $region addInst $inst
            incr count
        }
    }
    puts "gplace: $count cells kept in region $name"
}

# Find the resets and the scan enable while each still drives its loads alone
set tree_nets [lmap net [planned_tree_nets $tree_fanout] { $net getName }]

# Place for timing, with the ports' budgets against an estimated tree
set seed [expr {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne "" ? $::env(PLACE_SEED) : $place_seed}]
global_placement -timing_driven -density $place_density -random_seed $seed

# Buffer each reset and the scan enable through a planned tree, in place of the chains of up to 37
# buffers that the placer's own repair strung on them (design review, R-6)
puts "gplace: planned trees for $tree_nets"
foreach name $tree_nets {
    build_signal_tree [$block findNet $name] $tree_masters $tree_fanout
}

# Take out the buffers that the placer's own repair left on data nets. Repair after placement puts back
# those that timing needs, and the rest had cost about 34,000 um2 in base (design review, R-9).
set placer_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^rebuffer\d+$} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend placer_buffers [$inst getName]
    }
}
if {[llength $placer_buffers]} { remove_buffers {*}$placer_buffers }
puts "gplace: [llength $placer_buffers] buffers of the placer's repair removed"

# Stitch the chains by where the flops landed
stitch_scan_chains clk $scan_chains_core apb_clk $scan_chains_apb

# Spare cells for a metal-only change, in groups on a grid (specification, Spare cells), after the chains so
# that their flops join none
place_spare_cells $spare_pitch $spare_mix $spare_tie $tie_fanout $spare_group_rows

# Let every cell that global placement left inside a unit's region join it. Legalization pushes the others
# out of the region, and took candidate output registers and tree buffers up to 450 um away from their
# neighbours.
foreach region [$block getRegions] {
    set joined 0
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x + [[$inst getMaster] getWidth] <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                incr joined
            }
        }
    }
    puts "gplace: $joined other cells joined region [$region getName]"
}

# Join the new cells' supply pins to the grid
global_connect

report_stage_timing gplace
save_stage gplace
write_verilog $build_dir/gplace/ananas_trg.v
