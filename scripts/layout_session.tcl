# Layout session for checks

source flow/settings.tcl

# Read the views and the layout
source flow/lib/views.tcl
foreach file [layout_lefs [list $sram_2p $sram_1p]] {
    read_lef $file
}
read_liberty $::env(CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [list $sram_2p $sram_1p] {
    read_liberty $::env(SRAM_LIBERTY)/${macro}_slow_1p08V_125C.lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tally the results as they come
set failures {}
proc result {item ok text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        lappend ::failures $item
    }
}
proc finish {name} {
    if {[llength $::failures]} {
        puts "$name: [llength $::failures] failed: [lsort -unique $::failures]"
        exit 1
    }
    puts "$name: all passed"
    exit 0
}
proc microns {value} {
    expr {double($value) / $::dbu}
}
