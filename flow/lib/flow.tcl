# Ananas-TRG flow helpers

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Open the previous stage's database with libraries and constraints
proc open_stage {name} {
    read_db $::build_dir/$name/ananas_trg.odb
    uplevel #0 [list source $::flow_dir/setup.tcl]
    read_sdc $::env(LAYOUT_SDC)
    set_routing_rules
}

# Routing layers and their global-route derating
proc set_routing_rules {} {
    set_routing_layers -signal [join $::signal_layers -]
    foreach layer [array names ::layer_adjustment] {
        set_global_routing_layer_adjustment $layer $::layer_adjustment($layer)
    }
}

# Write the stage's database, and a DEF for readers of the open format
proc save_stage {name} {
    file mkdir $::build_dir/$name
    write_db $::build_dir/$name/ananas_trg.odb
    write_def $::build_dir/$name/ananas_trg.def
}

proc format_time {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# Report setup at the slow corner and hold at both, with a figure line for each
proc report_stage_timing {name {parasitics -placement}} {
    set report $::report_dir/$name.timing.rpt
    set figures $::report_dir/$name.figures
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $report
    report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 >> $report
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
    set slow [sta::find_scene slow]
    set lines {}
    lappend lines "setup_wns_ns [format_time [sta::worst_slack_scene $slow max]]"
    lappend lines "setup_tns_ns [format_time [sta::total_negative_slack_scene_cmd $slow max]]"
    foreach corner {slow fast} {
        lappend lines "hold_wns_${corner}_ns [format_time [sta::worst_slack_scene [sta::find_scene $corner] min]]"
    }
    lappend lines "hold_tns_ns [format_time [sta::total_negative_slack_cmd min]]"
    set channel [open $figures w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "$name timing:\n[join $lines "\n"]"
}

# Extract the routed wires, and scale their capacitance at each corner as sign-off does
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
    set nominal $::report_dir/$name.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach corner $::corners {
        set spef $::report_dir/$name.$corner.spef
        set channel [open $spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::capacitance_scale($corner) PF"]
        close $channel
        read_spef -corner $corner $spef
    }
    file delete $nominal
}

# Read the parasitics that sign-off's extraction wrote for each corner
proc read_parasitics {folder} {
    foreach corner $::corners {
        read_spef -corner $corner $folder/ananas_trg.$corner.spef
    }
}

# Gcell edges and tracks over the derated capacity, from a congestion report
proc count_overflow {report} {
    set edges 0
    set tracks 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {congestion:(\d+)} $line -> over]} {
                incr edges
                incr tracks $over
            }
        }
        close $channel
    }
    list $edges $tracks
}
