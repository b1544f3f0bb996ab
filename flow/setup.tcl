# Ananas-TRG session setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Read both corners, standard cells before macros
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $::env(CELL_LIBERTY)/sg13g2_stdcell_$corner_suffix($corner).lib
    foreach macro [list $sram_2p $sram_1p] {
        read_liberty -corner $corner $::env(SRAM_LIBERTY)/${macro}_$sram_corner_suffix($corner).lib
    }
}

# Keep latches, spare clock gates and tri-state drivers out of repair
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}

# Wire estimates from the kit's fitted values
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale the wire capacitance at each corner as sign-off's extraction does, maximum at slow and minimum at fast
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} continue
    foreach corner $corners {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $capacitance_scale($corner)}]
    }
}
close $channel
