# Ananas-TRG views as place and route reads them

set views $::env(CHECK_VIEWS_DIR)
set out $::env(CHECK_VIEWS_OUT)
set corners {slow typ fast}

proc result {item ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
}

# Count of a list, with its first names
proc few {names} {
    expr {[llength $names] ? "[llength $names] ([join [lrange $names 0 4] {, }])" : 0}
}

# Ports of the view netlist, one bit a line
set ports {}
set channel [open $out/ports.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set ports {*}$line }
}
close $channel
puts "read: [dict size $ports] ports in the view netlist"

# Die of the final layout, in microns
set channel [open $::env(CHECK_VIEWS_DEF)]
set header [read $channel 4000]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> units]
    || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1]} {
    error "no units or die area in $::env(CHECK_VIEWS_DEF)"
}
set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]

# Read the abstract
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
puts "read: $views/ananas_trg.lef"
read_lef $views/ananas_trg.lef
set master [[ord::get_db] findMaster ananas_trg]
if {$master eq "NULL"} {
    result lef 0 "no macro ananas_trg in the abstract"
} else {
    # Outline against the layout's die
    set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [list [expr {double([$master getWidth]) / $lef_units}] [expr {double([$master getHeight]) / $lef_units}]]
    set same [expr {abs([lindex $size 0] - [lindex $die 0]) < 0.001 && abs([lindex $size 1] - [lindex $die 1]) < 0.001}]
    result "lef outline" [expr {[$master getType] eq "BLOCK" && $same}] \
        "class [$master getType], [join $size { x }] um against the die's [join $die { x }] um"

    # Pins against the netlist's ports, each with a shape
    set signals {}
    set supplies {}
    set bare {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supplies [$term getName]
            continue
        }
        dict set signals [$term getName] [string tolower [$term getIoType]]
        set shapes 0
        foreach pin [$term getMPins] { incr shapes [llength [$pin getGeometry]] }
        if {!$shapes} { lappend bare [$term getName] }
    }
    set missing [lmap name [dict keys $ports] { if {[dict exists $signals $name]} continue; set name }]
    set extra [lmap name [dict keys $signals] { if {[dict exists $ports $name]} continue; set name }]
    set turned [lmap name [dict keys $ports] {
        if {![dict exists $signals $name] || [dict get $signals $name] eq [dict get $ports $name]} continue
        set name
    }]
    result "lef pins" [expr {![llength $missing] && ![llength $extra] && ![llength $turned] && ![llength $bare]}] \
        "[dict size $signals] signal pins; missing [few $missing], extra [few $extra],\
        other direction [few $turned], without shapes [few $bare]"
    result "lef supplies" [expr {[lsort $supplies] eq {VDD VSS}}] "supply pins [lsort $supplies]"
}

# Read each corner's timing model
define_corners {*}$corners
foreach corner $corners {
    puts "read: $views/ananas_trg_$corner.lib"
    read_liberty -corner $corner $views/ananas_trg_$corner.lib
}
set cells [get_lib_cells -quiet */ananas_trg]
result "liberty cells" [expr {[llength $cells] == [llength $corners]}] \
    "[llength $cells] libraries hold ananas_trg: [lmap cell $cells { get_full_name $cell }]"
foreach cell $cells {
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    set wrong [lmap name [dict keys $ports] {
        if {[dict exists $pins $name] && [dict get $pins $name] eq [dict get $ports $name]} continue
        set name
    }]
    set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
    result "liberty pins [get_full_name $cell]" [expr {![llength $wrong] && ![llength $extra]}] \
        "[dict size $pins] pins; missing or other direction [few $wrong], extra [few $extra]"
}

# Place the block in a top of its own, as the chip will
puts "read: $out/wrapper.v"
read_verilog $out/wrapper.v
link_design ananas_trg_top
set insts [[ord::get_db_block] getInsts]
set placed [expr {[llength $insts] == 1 && [[[lindex $insts 0] getMaster] getName] eq "ananas_trg"}]
set liberty [get_property -quiet [get_cells -quiet u_block] liberty_cell]
result link [expr {$placed && $liberty ne ""}] \
    "[llength $insts] instance of [lmap inst $insts { [$inst getMaster] getName }], timing model\
    [expr {$liberty eq "" ? "none" : [get_full_name $liberty]}]"
puts "read: end"
