# Ananas-TRG parasitics of the final layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib/views.tcl]
source [file join [file dirname [info script]] lib/corners.tcl]
set_thread_count $::env(THREADS)

# Read the final layout, or the one given with the folder and corners to write
set views [expr {[info exists ::env(EXTRACT_DIR)] ? $::env(EXTRACT_DIR) : $::env(VIEWS_DIR)}]
set layout [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$::env(BUILD_DIR)/final/ananas_trg.def"}]
if {[info exists ::env(EXTRACT_CORNERS)]} { set view_corners $::env(EXTRACT_CORNERS) }
foreach file [layout_lefs [list $sram_2p $sram_1p]] {
    read_lef $file
}
read_def $layout

# Extract once with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
set nominal $views/ananas_trg.nominal.spef
write_spef $nominal

# Scale the capacitance for each corner as sign-off does
set channel [open $nominal]
set text [read $channel]
close $channel
foreach corner $view_corners {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF" scaled]} {
        error "$nominal has no *C_UNIT 1 PF line to scale"
    }
    set channel [open $views/ananas_trg.$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
file delete $nominal
