# Ananas-TRG spare cells

# Cells of one group in placing order, each as {kind index master tie}, with the tie cells that take the
# inputs. Each cell's inputs stay on one tie, and a tie takes at most the fanout limit.
proc spare_group_cells {mix tie_master fanout} {
    set db [ord::get_db]
    set cells {}
    set ties 0
    set loads $fanout
    foreach {kind master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
        for {set index 0} {$index < $count} {incr index} {
            if {$loads + $inputs > $fanout} {
                lappend cells [list tie $ties $tie_master ""]
                incr ties
                set loads 0
            }
            lappend cells [list $kind $index $master_name tie[expr {$ties - 1}]]
            incr loads $inputs
        }
    }
    return $cells
}

# Split the group into lines of nearly equal width, one a row
proc spare_group_lines {cells rows} {
    set db [ord::get_db]
    set total 0
    foreach cell $cells { incr total [[$db findMaster [lindex $cell 2]] getWidth] }
    set target [expr {$total / double($rows)}]
    set lines {}
    set line {}
    set width 0
    foreach cell $cells {
        set cell_width [[$db findMaster [lindex $cell 2]] getWidth]
        if {[llength $line] && $width + $cell_width / 2.0 > $target && [llength $lines] < $rows - 1} {
            lappend lines $line
            set line {}
            set width 0
        }
        lappend line $cell
        incr width $cell_width
    }
    lappend lines $line
    return $lines
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Put a group of spare cells on each point of a grid over the core whose footprint lies in standard-cell rows,
# clear of macros and placement blockages. A group that lies wholly inside a unit's placement region joins
# that region.
# Inputs are tied, outputs left open. Cells are FIRM, so that legalization moves other cells off them. Gates,
# ties and tie nets are do-not-touch so that repair and tie sharing leave them alone; the flops are not,
# because the clock tree builder stops on a do-not-touch register (ODB-0370).
proc place_spare_cells {pitch mix tie_master fanout rows} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    foreach mterm [[$db findMaster $tie_master] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { set tie_output [$mterm getName] }
    }

    # Rows by their lower edge
    set row_pieces [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    # Keep out of macros, blockages and regions
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set keepouts $macros
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set region_boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend region_boxes [list $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }

    # Lay out one group
    set lines [spare_group_lines [spare_group_cells $mix $tie_master $fanout] $rows]
    set group_width 0
    foreach line $lines {
        set width 0
        foreach cell $line { incr width [[$db findMaster [lindex $cell 2]] getWidth] }
        set group_width [expr {max($group_width, $width)}]
    }
    set group_height [expr {[llength $lines] * $row_height}]

    # Spread the grid evenly over the core
    lassign $pitch pitch_x pitch_y
    set columns [expr {max(1, round([$core dx] / ($pitch_x * $dbu)))}]
    set grid_rows [expr {max(1, round([$core dy] / ($pitch_y * $dbu)))}]
    set step_x [expr {[$core dx] / double($columns)}]
    set step_y [expr {[$core dy] / double($grid_rows)}]

    set groups 0
    set cells 0
    set ties 0
    set area 0
    set skipped {}
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set center_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
            set center_y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
            set x0 [expr {[$core xMin] + round(($center_x - $group_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
            set y0 [expr {[$core yMin] + round(($center_y - $group_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
            set footprint [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]

            # Find a row piece under each line, and nothing in the way
            set orients {}
            for {set line 0} {$line < [llength $lines]} {incr line} {
                set y [expr {$y0 + $line * $row_height}]
                if {![dict exists $row_pieces $y]} break
                foreach piece [dict get $row_pieces $y] {
                    lassign $piece low high orient
                    if {$x0 >= $low && $x0 + $group_width <= $high} {
                        lappend orients $orient
                        break
                    }
                }
                if {[llength $orients] <= $line} break
            }
            set clear [expr {[llength $orients] == [llength $lines]}]
            foreach keepout $keepouts {
                if {$clear && [boxes_overlap $footprint $keepout]} { set clear 0 }
            }

            # A group inside a unit's region joins it, and one across a region's edge is left out
            set home NULL
            foreach entry $region_boxes {
                lassign $entry region box
                if {![boxes_overlap $footprint $box]} continue
                lassign $box low_x low_y high_x high_y
                if {$x0 >= $low_x && $y0 >= $low_y && $x0 + $group_width <= $high_x && $y0 + $group_height <= $high_y} {
                    set home $region
                } else {
                    set clear 0
                }
            }

            # Keep out of the channels between macros too. They hold only the charge buffers' logic, and
            # their mouths are the most crowded gcells of the global route.
            set north 0
            set south 0
            foreach macro $macros {
                lassign $macro low_x low_y high_x high_y
                if {$low_x >= $x0 + $group_width || $high_x <= $x0} continue
                if {$low_y >= $y0 + $group_height} { set north 1 }
                if {$high_y <= $y0} { set south 1 }
            }
            if {$north && $south} { set clear 0 }
            if {!$clear} {
                lappend skipped ${column}_$row
                continue
            }

            # Create the cells and their ties, line by line, then protect them
            set prefix spare_${column}_$row
            set created {}
            for {set line 0} {$line < [llength $lines]} {incr line} {
                set x $x0
                set y [expr {$y0 + $line * $row_height}]
                foreach cell [lindex $lines $line] {
                    lassign $cell kind index master_name tie
                    set master [$db findMaster $master_name]
                    set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
                    $inst setOrient [lindex $orients $line]
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    if {$kind eq "tie"} {
                        set net [odb::dbNet_create $block ${prefix}_tie${index}_net]
                        [$inst findITerm $tie_output] connect $net
                        lappend created $net
                        incr ties
                    } else {
                        set net [$block findNet ${prefix}_${tie}_net]
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isInputSignal]} { $iterm connect $net }
                        }
                        incr cells
                        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                    }
                    lappend created $inst
                    incr x [$master getWidth]
                }
            }
            foreach object $created {
                if {![string match *_flop* [$object getName]]} { $object setDoNotTouch 1 }
                if {$home ne "NULL" && ![string match *_net [$object getName]]} { $home addInst $object }
            }
            incr groups
        }
    }
    set area [expr {double($area) / $dbu / $dbu}]
    puts [format "spares: %d groups of %d cells on a %d x %d grid, %d cells of %.0f um2 and %d ties" \
        $groups [expr {$groups ? $cells / $groups : 0}] $columns $grid_rows $cells $area $ties]
    puts "spares: no group at [llength $skipped] grid points: $skipped"
    return $groups
}

# The nearest spare of a kind (nand, flop, ...) to a point in microns whose outputs are all still open
proc find_spare {kind x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![regexp "^spare_\\d+_\\d+_$kind\\d+\$" [$inst getName]]} continue
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
        }
        if {!$open} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Take a spare's inputs off its tie and clear its do-not-touch flag. The tie cell stays in place, because a
# metal-only change keeps every cell.
proc release_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
    }
    return $inst
}
