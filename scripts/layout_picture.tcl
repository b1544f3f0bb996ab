# Layout picture from a DEF

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the grid
gui::set_display_controls "*" visible false
foreach group {Layers Instances Pins Blockages} {
    gui::set_display_controls "$group/*" visible true
}
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
