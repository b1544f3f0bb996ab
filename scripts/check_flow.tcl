# Ananas-TRG flow checks

source [file join [file dirname [info script]] layout_session.tcl]

# Read the mode's constraints, and fail on any that matches nothing
set mode $::env(CHECK_MODE)
utl::redirectStringBegin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set text [utl::redirectStringEnd]
set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-.*$} $text]
if {$failed} { lappend complaints $message }
result "sdc $mode" [expr {[llength $complaints] == 0}] \
    "[llength $complaints] warnings or errors from $::env(CHECK_SDC)[expr {[llength $complaints] ? ": [join $complaints {; }]" : ""}]"

# Every endpoint must be timed
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [utl::redirectStringEnd]
set lines [regexp -all -inline -line {^.*\S.*$} $text]
result "timed $mode" [expr {[llength $lines] == 0}] \
    "[llength $lines] lines from check_setup[expr {[llength $lines] ? ": [join [lrange $lines 0 9] {; }]" : ""}]"

# Macros lie inside the core, on the manufacturing grid, upright and apart
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend bad "$name off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX}} { lappend bad "$name in [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name is [$inst getPlacementStatus]" }
    foreach other $macros {
        if {$other eq $inst || [$other getId] < [$inst getId]} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
result macros [expr {[llength $macros] == 9 && [llength $bad] == 0}] \
    "[llength $macros] macros[expr {[llength $bad] ? ", [join $bad {; }]" : " legal"}]"

# Every supply pin is on a net of its kind, and each supply is one piece. Cells that global placement
# has not yet put on rows are left out of the grid check.
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result "supply pins" [expr {[llength $open] == 0}] \
    "[llength $open] unconnected[expr {[llength $open] ? ": [join [lrange $open 0 9] {, }]" : ""}]"
set grid_options [expr {$::env(CHECK_STAGE) eq "gplace" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net {*}$grid_options} message]
    result "grid $net" [expr {!$failed}] [expr {$failed ? $message : "one piece"}]
}

finish check_flow
