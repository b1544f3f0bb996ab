# Ananas-TRG corners of the hand-off views

# Typical beside the flow's two corners, with the wire capacitance unscaled
set corner_suffix(typ) typ_1p20V_25C
set sram_corner_suffix(typ) typ_1p20V_25C
set capacitance_scale(typ) 1.0
set view_corners {slow typ fast}

# Take the standard cells' Liberty from the platform, as sign-off does. The PDK's own copy is a later
# revision whose delays moved this block's worst slack by up to 35 ps.
proc corner_libraries {corner} {
    set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$::corner_suffix($corner).lib]
    foreach macro [list $::sram_2p $::sram_1p] {
        lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$::sram_corner_suffix($corner).lib
    }
    return $files
}
