# Ananas-TRG corners of the hand-off views

# Typical beside the flow's two corners, with the wire capacitance unscaled
set corner_suffix(typ) typ_1p20V_25C
set sram_corner_suffix(typ) typ_1p20V_25C
set capacitance_scale(typ) 1.0
set view_corners {slow typ fast}

# Standard cells and SRAMs from the one Liberty folder
proc corner_libraries {corner} {
    set files [list $::env(CELL_LIBERTY)/sg13g2_stdcell_$::corner_suffix($corner).lib]
    foreach macro [list $::sram_2p $::sram_1p] {
        lappend files $::env(SRAM_LIBERTY)/${macro}_$::sram_corner_suffix($corner).lib
    }
    return $files
}
