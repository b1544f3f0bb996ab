# Ananas-TRG tie sharing

# Repair gives every tied pin its own tie cell, which on the SRAMs' BIST and mask pins is over two thousand
# cells. Neighbouring pins on one constant share a tie again, up to the fanout limit and within a short span.
# Do-not-touch ties, which are the spare cells' own, are left alone, because the database refuses to move
# their pins and an ECO looks for each spare's inputs on its group's tie.
proc share_tie_cells {fanout span} {
    set block [ord::get_db_block]
    set reach [expr {round($span * [$block getDbUnitsPerMicron])}]
    foreach master {sg13g2_tielo sg13g2_tiehi} {
        set loads {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} continue
            set net [[lindex [$inst getITerms] 0] getNet]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                if {!$found} { lassign [[$iterm getInst] getLocation] x y }
                lappend loads [list $y $x $iterm $inst]
            }
        }

        # Walk the loads along each edge and hand each run of them to its first tie
        set groups {}
        set group {}
        foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
            lassign $load y x
            if {[llength $group] > 0} {
                lassign [lindex $group 0] first_y first_x
                if {[llength $group] >= $fanout || abs($y - $first_y) > $reach || abs($x - $first_x) > $reach} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $load
        }
        if {[llength $group]} { lappend groups $group }
        set removed 0
        foreach group $groups {
            set keeper [lindex $group 0 3]
            set shared [[$keeper findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
            foreach load [lrange $group 1 end] {
                lassign $load y x iterm tie
                if {$tie eq $keeper} continue
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $shared
                set used 0
                foreach other [$old getITerms] { if {[$other isInputSignal]} { set used 1 } }
                if {!$used && [llength [$old getBTerms]] == 0} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old
                    incr removed
                }
            }
        }
        puts "ties: $master now drives [llength $loads] pins from [llength $groups] cells, $removed removed"
    }
}
