# Layout picture from a DEF

source flow/settings.tcl
source flow/lib/views.tcl
foreach file [layout_lefs [list $sram_2p $sram_1p]] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the grid
gui::set_display_controls "*" visible false
foreach group {Layers Instances Pins Blockages} {
    gui::set_display_controls "$group/*" visible true
}
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
