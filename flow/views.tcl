# Ananas-TRG hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib/corners.tcl]
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final/ananas_trg.odb

# Range of a Liberty group, from its header to its closing brace
proc group_range {text header} {
    set start [string first "$header \{" $text]
    if {$start < 0} { error "timing model has no group $header" }
    set depth 0
    for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [list $start $at] } }
        }
    }
    error "group $header has no end in the timing model"
}

# Put a pin's group from another model in place of the pin's own, with the table templates that it names
proc replace_pin {text other pin} {
    lassign [group_range $other "pin(\"$pin\")"] first last
    set group [string range $other $first $last]
    set templates ""
    foreach name [lsort -unique [regexp -all -inline {template_\d+} $group]] {
        lassign [group_range $other "lu_table_template($name)"] template_first template_last
        set template [string range $other $template_first $template_last]
        append templates "  [string map [list ($name) (${name}_$pin)] $template]\n"
        set group [regsub -all "\\($name\\)" $group "(${name}_$pin)"]
    }
    lassign [group_range $text "pin(\"$pin\")"] first last
    set text [string replace $text $first $last $group]
    set cell [string first "  cell (" $text]
    if {$cell < 0} { error "timing model has no cell group" }
    string replace $text $cell $cell "$templates "
}

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

switch $step {
    abstract {
        # Block the layers in use over the whole die, with the pins and supply straps cut out
        write_abstract_lef -bloat_occupied_layers $views/ananas_trg.lef
    }
    model {
        # One corner a session, since with several loaded every view takes the slow clock-to-output
        set corner $::env(VIEWS_CORNER)
        foreach file [corner_libraries $corner] {
            read_liberty $file
        }
        read_spef $views/ananas_trg.$corner.spef
        set ::clock_tree_built 1
        read_sdc $::env(VIEWS_SDC)
        set model $views/ananas_trg_$corner.lib
        set library ananas_trg_$corner_suffix($corner)
        write_timing_model -library_name $library -cell_name ananas_trg $model

        # The resets are bounded by set_max_delay -ignore_clock_latency, which a check arc can't carry, so
        # their arcs above subtract the clock latency (1.7 ns at slow). Take their arcs from ideal clocks
        # instead, so that the same bound at the chip gives nearly the flat slack and a clocked check errs on
        # the safe side.
        set slews {}
        foreach pin [get_pins -hierarchical */CLK] {
            lappend slews [get_property $pin slew_max]
        }
        set clock_slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
        unset_propagated_clock [all_clocks]

        # Give the ideal clocks the built tree's mean slew at the registers, on which the reset pins'
        # recovery times depend
        set_clock_transition $clock_slew [all_clocks]
        set ideal $views/ananas_trg_$corner.ideal.lib
        write_timing_model -library_name $library -cell_name ananas_trg $ideal
        set text [read_text $model]
        set ideal_text [read_text $ideal]
        foreach pin {rst_n apb_rst_n} {
            set text [replace_pin $text $ideal_text $pin]
        }
        write_text $model $text
        file delete $ideal
    }
    sdc {
        # Load every corner, so that sign-off's helper picks the reference register nearest the mean clock
        # arrival at all three, where sign-off picks one at each
        set mode $::env(VIEWS_MODE)
        define_corners {*}$view_corners
        foreach corner $view_corners {
            foreach file [corner_libraries $corner] {
                read_liberty -corner $corner $file
            }
        }
        foreach corner $view_corners {
            read_spef -corner $corner $views/ananas_trg.$corner.spef
        }
        set ::clock_tree_built 1
        read_sdc $::env(VIEWS_SDC)
        set file $views/ananas_trg.$mode.sdc
        write_sdc -digits 4 $file

        # With several corners loaded, each driving cell is written with the slow corner's library, which
        # a session of another corner can't find. Leave the library out.
        write_text $file [regsub -all {(set_driving_cell) -library \S+} [read_text $file] {\1}]
    }
    default {
        error "unknown views step '$step'"
    }
}
