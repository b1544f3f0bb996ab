# Ananas-TRG layout views

# Take the technology and cell LEF, and a macro's LEF where it has one, from the platform that sign-off
# reads, so that the DEF names only vias and rules that sign-off knows. The other macros come from the PDK.
proc layout_lefs {macros} {
    set platform $::env(PLATFORM_DIR)/lef
    set files [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef]
    foreach macro $macros {
        set file $platform/$macro.lef
        if {![file exists $file]} { set file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef }
        lappend files $file
    }
    return $files
}
