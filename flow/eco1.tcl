# Ananas-TRG ECO 1, two-layer fits exempt from the quality cut

source [file join [file dirname [info script]] lib flow.tcl]
source $flow_dir/settings.tcl
source $flow_dir/lib/views.tcl
source $flow_dir/lib/spares.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)
set edit_dir $build_dir/edit
set reroute_dir $build_dir/reroute
file mkdir $edit_dir $reroute_dir $build_dir/final

proc read_layout {def} {
    foreach file [layout_lefs [list $::sram_2p $::sram_1p]] {
        read_lef $file
    }
    read_def $def
    set_routing_rules
    return [ord::get_db_block]
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The instance whose name matches a pattern, which must be exactly one
proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco1: [llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_center {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Take the nearest free spare of a kind to a group of cells, and note the tie net that loses its inputs.
# A spare counts as free while its outputs are open, so join its output before taking the next.
proc take {kind near} {
    lassign [mean_center $near] x y
    set inst [find_spare $kind $x $y]
    if {$inst eq "NULL"} { error "eco1: no free spare $kind near $x $y" }
    set ::last_tie ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set ::last_tie [[$iterm getNet] getName]
            lappend ::touched $::last_tie
        }
    }
    release_spare $inst
    lassign [center $inst] sx sy
    puts [format "eco1: %s %s at %.1f %.1f, %.0f um from the cells it joins" $kind [$inst getName] $sx $sy \
        [expr {abs($sx - $x) + abs($sy - $y)}]]
    return $inst
}

# Join pins to a net by name, making the net where it is new
proc wire {name args} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $net setDoNotTouch 0
    foreach {inst pin} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
        if {[$iterm getNet] ne "NULL"} { error "eco1: [$inst getName]/$pin is already on [[$iterm getNet] getName]" }
        $iterm connect $net
    }
    lappend ::touched $name
    return $name
}

proc output_net {inst pin} {
    [[$inst findITerm $pin] getNet] getName
}

# A full adder of two XORs and a multiplexer, whose carry is a where a equals b, else c
proc full_adder {name a b c near} {
    set first [take xor $near]
    wire ${name}_half $first X
    set second [take xor [list $first]]
    wire ${name}_sum $second X
    set carry [take mux [list $first]]
    wire ${name}_carry $carry X
    wire $a $first A $carry A0
    wire $b $first B
    wire ${name}_half $second A $carry S
    wire $c $second B $carry A1
    return [list $first $second $carry]
}

proc edit {} {
    set block [read_layout $::env(ECO_START)/ananas_trg.def]
    source $::flow_dir/setup.tcl
    read_sdc $::env(LAYOUT_SDC)
    read_parasitics $::env(ECO_START)/parasitics
    set ::touched {}

    # Registers of the frozen design that the change reads
    set used {}
    for {set layer 0} {$layer < 8} {incr layer} {
        lappend used [find_instance [format {^u_fit\.used_e28\\?\[%d\\?\]} $layer]]
    }
    set go_e28 [find_instance {^u_fit\.go_e28\$}]
    set go_e30 [find_instance {^u_quality_stage\.u_quality\.go_e30\$}]
    set quality_ok [find_instance {^u_quality_stage\.u_quality\.quality_ok\$}]
    foreach inst [concat $used [list $go_e28 $go_e30 $quality_ok]] {
        lassign [center $inst] x y
        puts [format "eco1: reads %s at %.1f %.1f" [$inst getName] $x $y]
    }
    set used_nets [lmap inst $used { output_net $inst Q }]

    # Count the used layers with four full adders
    set adder_1 [full_adder eco1_count_1 {*}[lrange $used_nets 0 2] [lrange $used 0 2]]
    set adder_2 [full_adder eco1_count_2 {*}[lrange $used_nets 3 5] [lrange $used 3 5]]
    set adder_3 [full_adder eco1_count_3 eco1_count_1_sum eco1_count_2_sum [lindex $used_nets 6] \
        [list [lindex $adder_1 1] [lindex $adder_2 1] [lindex $used 6]]]
    set adder_4 [full_adder eco1_count_4 eco1_count_1_carry eco1_count_2_carry eco1_count_3_carry \
        [list [lindex $adder_3 2] $go_e28]]

    # The count is sum_3 + used[7] + 2 sum_4 + 4 carry_4, so fewer than three is
    # !(carry_4 | sum_4 & (sum_3 | used[7]))
    set partial [take oai [list [lindex $adder_4 1] [lindex $adder_3 1] [lindex $used 7]]]
    wire eco1_count_3_sum $partial A1
    wire [lindex $used_nets 7] $partial A2
    wire eco1_count_4_sum $partial B1
    wire eco1_partial $partial Y
    set partial_high [take inv [list $partial]]
    wire eco1_partial $partial_high A
    wire eco1_partial_high $partial_high Y
    set few [take nor [list $partial_high [lindex $adder_4 2]]]
    wire eco1_count_4_carry $few A
    wire eco1_partial_high $few B
    wire eco1_few_layers $few Y

    # Load the result once a crossing, at E29, in a spare flop on a core_clk leaf and the core reset
    set hold [take mux [list $few $go_e28]]
    set flop [take flop [list $hold $quality_ok]]
    set flop_tie $::last_tie
    wire eco1_few_layers $hold A1
    wire [output_net $go_e28 Q] $hold S
    wire eco1_few_layers_e29 $flop Q $hold A0
    wire eco1_few_layers_next $hold X $flop D
    lassign [center $flop] flop_x flop_y
    set leaf [leaf_by_arrival $flop_x $flop_y [$quality_ok findITerm CLK]]
    set reset [nearest_net "^[regsub {_\d+_net$} [output_net $quality_ok RESET_B] {}]_\\d+_net\$" $flop_x $flop_y]
    wire $leaf $flop CLK
    wire $reset $flop RESET_B

    # Keep the flop's scan pins tied low, so that it stays out of the chains
    wire $flop_tie $flop SCD $flop SCE
    [$block findNet $flop_tie] setDoNotTouch 1

    # Pass the cut when the fit had fewer than three layers: D = D_old | few & go_e30
    set pass [take aoi [list $quality_ok $go_e30 $flop]]
    set pass_high [take inv [list $pass $quality_ok]]
    set cut_net [output_net $quality_ok D]
    [$quality_ok findITerm D] disconnect
    wire eco1_few_layers_e29 $pass A1
    wire [output_net $go_e30 Q] $pass A2
    wire $cut_net $pass B1
    wire eco1_quality_ok_low $pass Y $pass_high A
    wire eco1_quality_ok_next $pass_high Y $quality_ok D

    # List each used spare with its nets and the distance to each net's driver
    set channel [open $::edit_dir/spares.txt w]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} continue
        set joined {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie*_net [$net getName]]} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            lassign [center $inst] x y
            lassign [center $driver] dx dy
            lappend joined [format "%s/%s %s %.0f" [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
                [expr {abs($x - $dx) + abs($y - $dy)}]]
        }
        if {[llength $joined]} {
            lassign [center $inst] x y
            puts $channel [format "%s %s %.1f %.1f" [$inst getName] [[$inst getMaster] getName] $x $y]
            foreach line $joined { puts $channel "    $line" }
        }
    }
    close $channel

    # Unroute every net whose pins changed
    set touched [lsort -unique $::touched]
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set channel [open $::edit_dir/touched.txt w]
    puts $channel [join $touched "\n"]
    close $channel
    puts "eco1: [llength $touched] nets to route: $touched"
    write_def $::edit_dir/ananas_trg.def
}

# The core_clk leaf with room for one more load, within 500 um of a point, whose earliest clock arrival is
# nearest that of a given clock pin. The spare flop launches into that pin's register, so a leaf as early as
# the tree's earliest would eat its hold margin.
proc leaf_by_arrival {x y reference} {
    set target [get_property [get_pins [$reference getName]] arrival_min_rise]
    set best ""
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 0 || [llength $loads] >= 8} continue
        lassign [mean_center [lmap iterm $loads { $iterm getInst }]] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance > 500} continue
        set arrival [get_property [get_pins [[lindex $loads 0] getName]] arrival_min_rise]
        set gap [expr {abs($arrival - $target)}]
        if {$best eq "" || $gap < $best_gap} {
            set best [$net getName]
            set best_gap $gap
            set best_text [format "%d loads, centre %.0f um from the flop, clock at %.3f ns against %.3f ns" \
                [llength $loads] $distance $arrival $target]
        }
    }
    if {$best eq ""} { error "eco1: no core_clk leaf with room within 500 um" }
    puts "eco1: $best, $best_text"
    return $best
}

# The nearest net of a name pattern with room for one more load under the fanout limit of eight
proc nearest_net {pattern x y} {
    set best ""
    set best_distance 0
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp $pattern [$net getName]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] == 0 || [llength $loads] >= 8} continue
        lassign [mean_center $loads] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$net getName]
            set best_distance $distance
            set best_loads [llength $loads]
        }
    }
    if {$best eq ""} { error "eco1: no net matching $pattern with room" }
    puts [format "eco1: %s, %d loads, centre %.0f um from the flop" $best $best_loads $best_distance]
    return $best
}

# Route only the touched nets. Every other routed net becomes special, with its wires as special wires, so
# that the router treats it as fixed and neither moves nor rips it. Where a held wire blocks a spare's pin,
# the route ends with violations against it: that net is then freed and the step runs again (exit 3).
proc reroute {} {
    set block [read_layout $::edit_dir/ananas_trg.def]
    set channel [open $::edit_dir/touched.txt]
    set touched [split [string trim [read $channel]] "\n"]
    close $channel
    foreach name $touched { set route($name) 1 }

    # Free the nets that blocked the spares in an earlier pass
    set freed_file $::reroute_dir/freed.txt
    set freed {}
    if {[file exists $freed_file]} {
        set channel [open $freed_file]
        set freed [split [string trim [read $channel]] "\n"]
        close $channel
    }
    foreach name $freed {
        set route($name) 1
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco1: [llength $freed] nets that blocked the spares are routed again: $freed"

    # Hold every other routed net
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [info exists route([$net getName])]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        lappend held $net
    }
    puts "eco1: [llength $held] routed nets held as special wires, [expr {[llength $touched] + [llength $freed]}] nets to route"

    # Route without timing, so that antennas are cured by metal bridges alone and no cell is added
    global_route -congestion_report_file $::reroute_dir/congestion.rpt -allow_congestion -verbose
    detailed_route -output_drc $::reroute_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -bridge_antennas -no_timing -droute_end_iter 16
    set antennas [check_antennas -report_file $::reroute_dir/antenna.rpt]
    puts "eco1: $antennas antenna violations on the rerouted nets"

    # Free the held nets that the violations name, and route again
    set channel [open $::reroute_dir/drc.rpt]
    set report [read $channel]
    close $channel
    set violations [regexp -all {violation type:} $report]
    set blockers {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
        if {![info exists route($name)]} { lappend blockers $name }
    }
    set blockers [lsort -unique $blockers]
    if {[llength $blockers]} {
        set channel [open $freed_file w]
        puts $channel [join [concat $freed $blockers] "\n"]
        close $channel
        puts "eco1: $violations violations, against held nets $blockers, which are freed for the next pass"
        exit 3
    }
    if {$violations || $antennas} { error "eco1: $violations routing and $antennas antenna violations left" }

    # Drop the held wires again, since only the routed nets are taken from this layout
    foreach net $held {
        foreach special [$net getSWires] { odb::dbSWire_destroy $special }
        $net clearSpecial
    }
    write_def $::reroute_dir/ananas_trg.def
}

# Read the spliced layout and write the final database, DEF and netlist
proc finish {} {
    set block [read_layout $::build_dir/final/spliced.def]
    source $::flow_dir/setup.tcl
    read_sdc $::env(LAYOUT_SDC)
    set antennas [check_antennas -report_file $::report_dir/eco1.antenna.rpt]
    puts "eco1: $antennas antenna violations"
    if {$antennas} { error "eco1: $antennas antenna violations on the final layout" }
    save_stage final
    write_verilog $::build_dir/final/ananas_trg.v
}

# Time every path through the new nets on the extraction, in one mode at both corners
proc report {} {
    set mode $::env(ECO_MODE)
    set channel [open $::edit_dir/touched.txt]
    set touched [split [string trim [read $channel]] "\n"]
    close $channel
    read_db $::build_dir/final/ananas_trg.odb
    source $::flow_dir/setup.tcl
    read_sdc $::flow_dir/../constraints/ananas_trg.$mode.sdc
    read_parasitics $::build_dir/final/parasitics
    set nets [get_nets [lsearch -all -inline -glob $touched eco1_*]]

    set report $::report_dir/eco1.paths.rpt
    set channel [open $report a]
    puts $channel "Mode $mode"
    close $channel
    foreach {corner delay} {slow max slow min fast min} {
        report_checks -through $nets -path_delay $delay -corner $corner -group_path_count 12 \
            -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report
        set paths [find_timing_paths -through $nets -path_delay $delay -corner $corner -group_path_count 1000 \
            -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        set channel [open $::report_dir/eco1.figures a]
        puts $channel "${mode}_${corner}_${delay}_slack_ns $worst"
        puts $channel "${mode}_${corner}_${delay}_endpoints [llength $paths]"
        close $channel
        puts "eco1: $mode $corner $delay: [llength $paths] endpoints through the new nets, worst slack $worst ns"
    }
}

switch $step {
    edit { edit }
    reroute { reroute }
    finish { finish }
    report { report }
    default { error "eco1: unknown step $step" }
}
