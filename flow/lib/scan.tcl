# Ananas-TRG scan insertion

array set scan_master {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# The scan twin has more pins than the flop, so the cell is made anew under the same name.
proc swap_cell {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    return $scan_inst
}

# Swap every flip-flop for its scan twin and tie its scan enable
proc replace_scan_flops {} {
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![info exists ::scan_master($master)]} continue
        set scan_inst [swap_cell $inst [$db findMaster $::scan_master($master)]]
        [$scan_inst findITerm SCE] connect $scan_enable
        incr count
    }
    puts "scan: replaced $count flip-flops"
}

# The clock port that reaches a pin, through clock gates and buffers
proc clock_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set iterm $input; break }
        }
        if {$iterm eq ""} { return "" }
    }
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The one flip-flop whose D pin is the only load of this flop's Q
proc single_successor {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop [$load getInst]]} { return "" }
    return [$load getInst]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop whose clear comes from a reset, not from a tie cell, seen back through buffers and inverters
proc has_async_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} { return 0 }
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 0 }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return 1 }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { return 1 }
    }
    return 1
}

# Join a chain's strings, moving the last one that ends on a flop with an asynchronous reset to the end.
# A flop without one (an SRAM's read capture register) would leave scan_out unknown after reset, and
# whole strings keep a synchronizer's first stage off the end.
proc join_strings {strings} {
    for {set index [expr {[llength $strings] - 1}]} {$index >= 0} {incr index -1} {
        if {[has_async_reset [lindex $strings $index end]]} break
    }
    if {$index < 0} { error "scan: no flop of the chain that starts at [[lindex $strings 0 0] getName] has a reset" }
    set last [lindex $strings $index]
    set chain {}
    foreach string [lreplace $strings $index $index] { lappend chain {*}$string }
    lappend chain {*}$last
    return $chain
}

# Order strings in serpentine bands of this height
proc serpentine {strings band} {
    set keyed {}
    foreach string $strings {
        lassign [inst_center [lindex $string 0]] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $string]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Cut ordered strings into groups of nearly equal flop count, never inside a string
proc split_strings {strings count} {
    set total 0
    foreach string $strings { incr total [llength $string] }
    set groups {}
    set group {}
    set done 0
    foreach string $strings {
        set target [expr {double($total) * ([llength $groups] + 1) / $count}]
        if {[llength $group] > 0 && [llength $groups] < $count - 1 && $done + [llength $string] / 2.0 > $target} {
            lappend groups $group
            set group {}
        }
        lappend group $string
        incr done [llength $string]
    }
    lappend groups $group
    return $groups
}

# Remove the constant drivers that the stitch leaves without a load
proc remove_dead_logic {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} continue
        set inputs {}
        set driving 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set driving 1 }
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        if {$driving} continue
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead_logic $input }
    }
}

# Stitch the chains by location, one clock domain each
proc stitch_scan_chains {core_clock core_chains apb_clock apb_chain} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} { lappend flops $inst }
    }

    # Sort the flops into their clock domains
    foreach source [list $core_clock $apb_clock] { set members($source) {} }
    foreach inst $flops {
        set source [clock_source [$inst findITerm CLK]]
        if {![info exists members($source)]} { error "scan: [$inst getName] is clocked from '$source'" }
        lappend members($source) $inst
        set domain($inst) $source
    }

    # Keep flops that only feed the next one together, synchronizer stages among them
    foreach inst $flops {
        set next [single_successor $inst]
        if {$next ne "" && $domain($next) eq $domain($inst) && ![info exists previous($next)]} {
            set successor($inst) $next
            set previous($next) $inst
        }
    }
    foreach source [list $core_clock $apb_clock] {
        set strings($source) {}
        foreach inst $members($source) {
            if {[info exists previous($inst)] || [info exists placed($inst)]} continue
            set string {}
            for {set item $inst} {$item ne "" && ![info exists placed($item)]} {} {
                lappend string $item
                set placed($item) 1
                set item [expr {[info exists successor($item)] ? $successor($item) : ""}]
            }
            lappend strings($source) $string
        }
        foreach inst $members($source) {
            if {![info exists placed($inst)]} {
                lappend strings($source) [list $inst]
                set placed($inst) 1
            }
        }
    }

    # Cut the core domain into vertical bands, one a chain
    set band [expr {40 * $dbu}]
    set by_x {}
    foreach string $strings($core_clock) {
        lappend by_x [list [lindex [inst_center [lindex $string 0]] 0] $string]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $by_x] { lappend ordered [lindex $item 1] }
    set chains {}
    foreach group [split_strings $ordered $core_chains] {
        lappend chains [join_strings [serpentine $group $band]]
    }
    lappend chains [join_strings [serpentine $strings($apb_clock) $band]]

    # Connect scan_in, each Q to the next SCD, and the last Q to scan_out
    set index 0
    foreach chain $chains {
        set net [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
                $q connect $net
            }
        }
        set out [$block findBTerm "scan_out\[$index\]"]
        set old [$out getNet]
        if {$old ne "NULL"} {
            $out disconnect
            remove_dead_logic $old
        }
        $out connect $net
        puts "scan: chain $index has [llength $chain] flops on $domain([lindex $chain 0]), ending on [[lindex $chain end] getName]"
        incr index
    }
}
