# ECO picture of the rerouted nets

# The layout is the router's own for the ECO, in which only the rerouted nets have wires
source flow/settings.tcl
source flow/lib/views.tcl
foreach file [layout_lefs [list $sram_2p $sram_1p]] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Frame the cells of the rerouted nets, without the long clock and reset nets
set x0 ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[string match *clk* [$net getName]] || [string match *_tree_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
        if {![info exists y0] || [$box yMin] < $y0} { set y0 [$box yMin] }
        if {![info exists x1] || [$box xMax] > $x1} { set x1 [$box xMax] }
        if {![info exists y1] || [$box yMax] > $y1} { set y1 [$box yMax] }
    }
}
set margin [expr {40 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {double($value) / $dbu}
}]
puts "picture: rerouted nets within $area um"
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
