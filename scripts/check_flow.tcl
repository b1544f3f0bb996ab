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

# Take out the spare flops' clock pins, which are tied and count as unclocked, and the count above them
# when they are all that it counts
set spare_clocks [lsearch -all -inline -regexp $lines {^\s*spare_\d+_\d+_flop\d+/CLK$}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*spare_\d+_\d+_flop\d+/CLK$}]
set count [llength $spare_clocks]
set lines [lsearch -all -inline -not -exact $lines "Warning: There are $count unclocked register/latch pins."]
result "timed $mode" [expr {[llength $lines] == 0}] \
    "[llength $lines] lines from check_setup, $count tied spare clocks aside[expr {[llength $lines] ? ": [join [lrange $lines 0 9] {; }]" : ""}]"

# Registers of each clock, by instance name
set register_clock [dict create]
foreach clock {core_clk apb_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set register_clock [get_full_name $cell] $clock
    }
}

# Find the register inputs of one clock that a register of the other clock reaches through logic. The
# search starts from the small APB domain in both directions, because a search from the core registers
# takes minutes.
proc crossing_forward {from to} {
    set found [dict create]
    set seen [dict create]
    set pending [get_pins -of_objects [all_registers -clock $from -cells] -filter "direction == output"]
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set cell [get_full_name [get_cells -of_objects $load]]
                if {![dict exists $::register_clock $cell]} {
                    lappend pending {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
                } elseif {[dict get $::register_clock $cell] eq $to} {
                    dict set found $name 1
                }
            }
        }
    }
    return [dict keys $found]
}

proc crossing_backward {from to} {
    set found {}
    foreach endpoint [get_pins -of_objects [all_registers -clock $to -cells] -filter "direction == input"] {
        set seen [dict create]
        set pending [list $endpoint]
        set reached 0
        while {[llength $pending] && !$reached} {
            set pin [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set cell [get_full_name [get_cells -of_objects $driver]]
                    if {[dict exists $seen $cell]} continue
                    dict set seen $cell 1
                    if {![dict exists $::register_clock $cell]} {
                        lappend pending {*}[get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
                    } elseif {[dict get $::register_clock $cell] eq $from} {
                        set reached 1
                    }
                }
            }
        }
        if {$reached} { lappend found [get_full_name $endpoint] }
    }
    return $found
}

# Every crossing between the clocks must be timed by its maximum delay, within one period of the receiving
# clock, which is less than the two receiving cycles that a synchronizer takes to pass the qualifying
# signal. Clock groups or a false path would drop these paths from timing, which this catches. In scan
# shift the functional crossings are switched off by case analysis, so only the paths still timed there
# are held to the bound.
foreach {from to} {apb_clk core_clk core_clk apb_clk} {
    set period [get_property [get_clocks $to] period]
    set ends [dict create]
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set ends [get_full_name [$path pin]] $path
    }
    set expected [expr {$mode ne "func" ? {} : $from eq "apb_clk" ? [crossing_forward $from $to] : [crossing_backward $from $to]}]
    set bad {}
    foreach endpoint $expected {
        if {![dict exists $ends $endpoint]} { lappend bad "$endpoint untimed" }
    }
    set worst ""
    set bound 0.0
    dict for {endpoint path} $ends {
        set slack [sta::time_sta_ui [$path slack]]
        set required [sta::time_sta_ui [$path data_required_time]]
        if {![$path is_path_delay]} { lappend bad "$endpoint timed by the clocks, not by a maximum delay" }
        if {$required > $period} { lappend bad "$endpoint bounded at [format %.3f $required] ns, over the $period ns period" }
        if {$slack < 0} { lappend bad "$endpoint misses by [format %.3f $slack] ns" }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$required > $bound} { set bound $required }
    }
    if {$mode eq "func" && [llength $expected] == 0} { lappend bad "no crossing found in the netlist" }
    set summary "[dict size $ends] timed endpoints, [llength $expected] found in the netlist"
    if {[dict size $ends]} {
        append summary ", required time up to [format %.3f $bound] ns against a [format %.3f $period] ns period, worst slack [format %.3f $worst] ns"
    }
    result "crossings $mode $from to $to" [expr {[llength $bad] == 0}] \
        "$summary[expr {[llength $bad] ? ": [join [lrange $bad 0 9] {; }]" : ""}]"
}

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
