# Ananas-TRG synthesis

set pdk $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $env(SYNTH_DIR)

# Read the slow corner, standard cells first
read_liberty $env(CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(SRAM_MACROS) {
    read_liberty $env(SRAM_LIBERTY)/${macro}_slow_1p08V_125C.lib
}
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $env(SRAM_MACROS) {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# Keep scan flops, latches and inferred clock gates out of the mapping.
# Scan flops come in after the floorplan, and the only clock gates are the instantiated ones.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}

# Read the sources in list order
set sources {}
set list [open $env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources [file join $env(RTL_ROOT) $line]
}
close $list
set parameters [list -parameter FIT_QUALITY=$env(FIT_QUALITY)]
if {[info exists env(CENTROID_UNITS)] && $env(CENTROID_UNITS) ne ""} {
    lappend parameters -parameter CENTROID_UNITS=$env(CENTROID_UNITS)
}
read_rtl -top $env(TOP) {*}$parameters {*}$sources

# Keep every register, since the configuration copies must never merge
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for counting, but optimize across them
set_keep_hierarchy -all -across
set_thread_count $env(THREADS)

read_sdc -read_dir /opt/signoff $env(SDC_FILE)
synthesize

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells_by_module.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat -paths $out/ananas_trg.v
write_netlist $out/ananas_trg.hier.v
