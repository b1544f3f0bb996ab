# Ananas-TRG planned reset and scan-enable trees

# Nets that reach the asynchronous resets of more registers than one cell may drive, with the scan enable
proc planned_tree_nets {limit} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        set resets 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
        }
        if {$resets > $limit} { lappend found $net }
    }
    lappend found [[$block findBTerm scan_en] getNet]
    return $found
}

# Name of a tree from what drives its root: the port, or the driver's place in the hierarchy
proc tree_name {net} {
    foreach port [$net getBTerms] {
        return [expr {[$port getName] eq "scan_en" ? "se_tree" : "rst_tree_[$port getName]"}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]
        set path [expr {[string first . $name] < 0 ? "core" : [regsub {\.[^.]*$} $name ""]}]
        return "rst_tree_[string trim [regsub -all {\W+} $path _] _]"
    }
    error "net [$net getName] has no driver"
}

# Whether a load behind the repair buffers and inverters on a net takes the inverted signal
proc has_inverted_load {net parity} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && [regexp $::repair_cell_names [$inst getName]]} {
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {[has_inverted_load $output [expr {$parity ^ ($kind eq "inv")}]]} { return 1 }
        } elseif {$parity} {
            return 1
        }
    }
    return 0
}

# Take out the buffers and inverter pairs that placement hung on a net, and give their loads back to it.
# An inverter that leads to a load of the inverted signal, such as a synchronizer's data input, is kept
# whole as a load of the net, since repair can take over the inverter that synthesis placed there.
proc collapse_buffers {net} {
    set pending [list $net 0]
    set loads {}
    set cells {}
    while {[llength $pending]} {
        set pending [lassign $pending current parity]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set repair [expr {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && [regexp $::repair_cell_names [$inst getName]]}]
            if {$repair && $kind eq "inv" && !$parity && [has_inverted_load [[$inst findITerm Y] getNet] 1]} {
                lappend loads $iterm
            } elseif {$repair} {
                lappend pending [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet] \
                    [expr {$parity ^ ($kind eq "inv")}]
                lappend cells $inst
            } elseif {$parity} {
                error "[$inst getName] takes [$net getName] through an odd number of inverters"
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach inst $cells {
        set output [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }
    return [llength $cells]
}

# Split points into groups of at most size, halving along the wider side, so that every group is compact
# and all but one are full
proc partition_points {items size {span 0}} {
    set count [llength $items]
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && ($span <= 0 || $count < 2 || max($width, $height) <= $span)} { return [list $items] }

    # Halve by count, or split a group that fits by count but spreads too far
    if {$count <= $size} {
        set first [expr {$count / 2}]
    } else {
        set groups [expr {($count + $size - 1) / $size}]
        set first [expr {($groups / 2) * $size}]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    concat [partition_points [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
        [partition_points [lrange $sorted $first end] $size $span]
}

# The part of the core a point lies in: west or east of the macros, or under a macro column, told by
# how many macros stand above it there, so that a channel, the band between rows and the south band
# each count apart
proc tree_zone {x y} {
    set above 0
    set covered 0
    foreach box $::tree_macros {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} continue
        set covered 1
        if {$y0 > $y} { incr above }
    }
    if {$covered} { return $above }
    return [expr {$x < $::tree_macro_west ? "west" : "east"}]
}

# Partition into groups, each lying in one zone of the core at the lowest levels, so that leaf wires
# never cross a channel mouth or the column gap, and each within the upper span above them but for the top
proc partition_by_zone {items size zoned {top 0}} {
    if {!$zoned} {
        # A span limit that leaves every item alone would never reach the top: then split by count alone
        set groups [partition_points $items $size [expr {$top ? 0 : $::tree_upper_span_dbu}]]
        if {[llength $groups] >= [llength $items]} { set groups [partition_points $items $size] }
        return $groups
    }
    set zones {}
    foreach item $items {
        dict lappend zones [tree_zone [lindex $item 0] [lindex $item 1]] $item
    }
    set groups {}
    dict for {zone members} $zones {
        lappend groups {*}[partition_points $members $size $::tree_span]
    }
    return $groups
}

# The row site nearest a point, as {x y orient}, so that a new buffer never lands in a macro or the gap
proc nearest_site {x y width} {
    set best ""
    set best_distance 1e18
    foreach row $::tree_rows {
        lassign $row low bottom high orient
        set site_x [expr {min(max($x, $low), $high - $width)}]
        set distance [expr {abs($site_x - $x) + abs($bottom - $y)}]
        if {$distance < $best_distance} {
            set best [list $site_x $bottom $orient]
            set best_distance $distance
        }
    }
    return $best
}

# Input capacitance of a library pin at the slow corner, in pF
proc pin_capacitance {master pin} {
    if {![info exists ::pin_capacitance($master/$pin)]} {
        set found [get_lib_pins -quiet */$master/$pin]
        set ::pin_capacitance($master/$pin) [expr {[llength $found] ? [get_property [lindex $found 0] capacitance] : 0.0}]
    }
    return $::pin_capacitance($master/$pin)
}

# The smallest master, from the level's own up, whose share of its capacitance limit covers the group's
# pins and the wire to them. The wire is the larger of the group's half perimeter and a share of the star
# from the buffer, at the kit's fitted capacitance per micron.
proc tree_master {masters smallest x y group dbu} {
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set star 0
    set pins 0.0
    foreach item $group {
        incr star [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        set pins [expr {$pins + [lindex $item 3]}]
    }
    set wire [expr {max($perimeter, $::tree_star_share * $star) / double($dbu)}]
    set load [expr {$pins + $wire * $::tree_wire_capacitance}]
    foreach master [lrange $masters $smallest end] {
        if {$load <= $::tree_load($master)} { return $master }
    }
    return [lindex $masters end]
}

# Buffer every load of a net through a tree, one master a level from the leaves up. Each level groups the
# pins below it by place, at most limit to a buffer, and puts the buffer at the group's centre. Every tree
# net and buffer is kept from repair.
proc build_signal_tree {net masters limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set prefix [tree_name $net]
    for {set copy 1} {[$block findInst ${prefix}_0_0] ne "NULL"} {incr copy} {
        set prefix [tree_name $net]_$copy
    }
    set removed [collapse_buffers $net]
    set ::tree_macros {}
    set ::tree_macro_west 1e18
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ::tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set ::tree_macro_west [expr {min($::tree_macro_west, [$box xMin])}]
    }
    set ::tree_span [expr {round($::tree_leaf_span * $dbu)}]
    set ::tree_upper_span_dbu [expr {round($::tree_upper_span * $dbu)}]

    set ::tree_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::tree_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
    }

    # Find the loads and the root's driver
    set items {}
    set root_x ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        if {[$iterm isOutputSignal]} {
            lassign [list $x $y] root_x root_y
        } elseif {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            lappend items [list [expr {round($x)}] [expr {round($y)}] $iterm \
                [pin_capacitance [[$inst getMaster] getName] [[$iterm getMTerm] getName]]]
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sinks [llength $items]

    # Build the levels from the leaves up
    set level 0
    set buffers 0
    set created {}
    while {1} {
        set smallest [lsearch -exact $masters [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set last [expr {[llength $items] <= $limit}]
        set next {}
        set index 0
        set zoned [expr {$level < $::tree_zone_levels && !$last}]
        foreach group [partition_by_zone $items $limit $zoned $last] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set name ${prefix}_${level}_$index
            set master [$db findMaster [tree_master $masters $smallest $x $y $group $dbu]]
            set width [$master getWidth]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $output
            foreach item $group {
                set iterm [lindex $item 2]
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                $iterm connect $output
            }
            lassign [nearest_site $x $y $width] site_x site_y orient
            $buffer setOrient $orient
            $buffer setLocation $site_x $site_y
            $buffer setPlacementStatus PLACED
            lappend created $buffer $output
            lappend next [list $x $y [$buffer findITerm A] [pin_capacitance [$master getName] A]]
            incr index
            incr buffers
        }
        set items $next
        incr level
        if {$last} break
    }
    # Drive the top buffer, which stands at the centre of the tree, from a buffer beside the root when the
    # two lie far apart. With the top beside the root, its wires to the next level spanned the die and took
    # up to 1.25 ns.
    lassign [lindex $items 0] top_x top_y top_input
    if {abs($top_x - $root_x) + abs($top_y - $root_y) > $::tree_root_reach * $dbu} {
        set master [$db findMaster [lindex $masters end]]
        set name ${prefix}_${level}_0
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $output
        $top_input connect $output
        lassign [nearest_site $root_x $root_y [$master getWidth]] site_x site_y orient
        $buffer setOrient $orient
        $buffer setLocation $site_x $site_y
        $buffer setPlacementStatus PLACED
        lappend created $buffer $output
        set top_input [$buffer findITerm A]
        incr level
        incr buffers
    }
    $top_input connect $net
    foreach object [concat $created [list $net]] {
        $object setDoNotTouch 1
    }
    puts "tree: $prefix from [$net getName], $sinks loads, $level levels, $buffers buffers in place of $removed"
    return [list $prefix $level $buffers]
}

# Worst delay of each planned tree from its first buffer's input to its loads, at the slow corner, into
# the stage's figures
proc report_tree_delays {stage} {
    set tops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^((?:rst|se)_tree\w*?)_(\d+)_(\d+)$} [$inst getName] -> prefix level index]} continue
        if {![dict exists $tops $prefix] || $level > [lindex [dict get $tops $prefix] 0]} {
            dict set tops $prefix [list $level [$inst getName]]
        }
    }
    set lines {}
    dict for {prefix top} $tops {
        set start [get_pins [lindex $top 1]/A]
        set start_time [tcl::mathfunc::max [get_property $start arrival_max_rise] [get_property $start arrival_max_fall]]
        set worst 0.0
        foreach leaf [get_cells ${prefix}_0_*] {
            foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $leaf]/X]] -filter "direction == input"] {
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_max_$edge]
                    if {[string is double -strict $arrival]} { set worst [expr {max($worst, $arrival - $start_time)}] }
                }
            }
        }
        lappend lines "tree_delay_${prefix}_ns [format %.3f $worst]"
    }
    if {![llength $lines]} { error "no planned trees found" }
    set channel [open $::report_dir/$stage.figures a]
    puts $channel [join $lines "\n"]
    close $channel
    puts "$stage trees:\n[join $lines "\n"]"
}

# Hang each load that moved far from its leaf buffer, as clock gates do when the clock tree is built, on
# the nearest leaf of the same tree that has room under the fanout limit
proc rehome_tree_loads {prefix reach limit} {
    set block [ord::get_db_block]
    set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_0_\\d+\$" [$inst getName]]} { lappend leaves $inst }
    }
    set moved 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set net [[$leaf findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} continue

            # Find the nearest leaf with room
            set best ""
            set best_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            foreach other $leaves {
                set other_net [[$other findITerm X] getNet]
                if {[$other_net getITermCount] > $limit} continue
                lassign [$other getLocation] other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$distance < $best_distance} {
                    set best $other_net
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            $net setDoNotTouch 0
            $best setDoNotTouch 0
            $iterm disconnect
            $iterm connect $best
            $net setDoNotTouch 1
            $best setDoNotTouch 1
            incr moved
        }
    }
    return $moved
}

# Size each leaf of a planned tree again for the loads it has after rehome_tree_loads, never smaller than it
# was. A leaf that took clock gates moved by the clock tree builder kept the size chosen for its first loads:
# in final, an sg13g2_buf_2 then drove 0.15 pF and took 0.52 ns, and the scan enable reached its last clock
# gate 3.06 ns after its root.
proc resize_tree_leaves {prefix masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set resized 0
    foreach leaf [$block getInsts] {
        if {![regexp "^${prefix}_0_\\d+\$" [$leaf getName]]} continue
        set group {}
        foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend group [list $x $y $iterm [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]]
        }
        if {![llength $group]} continue
        lassign [$leaf getLocation] x y
        set old [[$leaf getMaster] getName]
        set smallest [lsearch -exact $masters $old]
        if {$smallest < 0} continue
        set new [tree_master $masters $smallest $x $y $group $dbu]
        if {$new ne $old} {
            set kept [$leaf isDoNotTouch]
            $leaf setDoNotTouch 0
            $leaf swapMaster [$db findMaster $new]
            $leaf setDoNotTouch $kept
            incr resized
        }
    }
    return $resized
}
