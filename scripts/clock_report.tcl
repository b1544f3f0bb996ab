# Clock tree report

# Latency of every register, its spread, the registers on port paths against the mean, and each SRAM's
# lead over its capture registers, at each corner. Writes REPORT_DIR/STAGE.clock.rpt and adds the
# figures to STAGE.figures. Needs flow/lib/clock.tcl and a session with propagated clocks.
proc report_clock_tree {stage report_dir corners} {
    set lines {}
    set figures {}
    puts "clock report: $stage"

    # Registers next to the data ports, clock gates and macros left out
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_name $port] ni {clk apb_clk rst_n apb_rst_n scan_en test_mode}} { lappend inputs $port }
    }
    set outputs [get_ports -filter "direction == output"]
    set port_cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] { dict set port_cells [get_full_name [$pin instance]] 1 }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[$pin instance] ne ""} { dict set port_cells [get_full_name [$pin instance]] 1 }
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            # The router's timer does not mark the SRAMs as macros, so ask the database
            set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
            if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
            lappend pins $pin
        }
        foreach corner $corners {
            set times {}
            set port_times {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner]
                lappend times $time
                if {[dict exists $port_cells [get_full_name [$pin instance]]]} { lappend port_times $time }
            }
            set average [mean $times]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set port_off 0.0
            foreach time $port_times { set port_off [expr {max($port_off, abs($time - $average))}] }
            lappend lines [format "%-9s %-5s %6d registers  latency %.3f mean, %.3f to %.3f  spread %.3f  port registers %d, furthest %.3f from the mean" \
                $name $corner [llength $times] $average $low $high [expr {$high - $low}] [llength $port_times] $port_off]
            lappend figures "clock_latency_${name}_${corner}_ns [format %.3f $average]"
            lappend figures "clock_spread_${name}_${corner}_ns [format %.3f [expr {$high - $low}]]"
            lappend figures "port_skew_${name}_${corner}_ns [format %.3f $port_off]"
        }
    }

    # SRAM clock pins against their capture registers
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set registers [capture_registers $inst]
        foreach corner $corners {
            set capture [mean [lmap register $registers { clock_arrival [get_pins [$register getName]/CLK] $corner }]]
            foreach iterm [macro_clock_pins $inst] {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                set time [clock_arrival $pin $corner]
                lappend lines [format "%-45s %-5s %-5s pin %.3f  capture registers %.3f  lead %.3f" \
                    [$inst getName] [[$iterm getMTerm] getName] $corner $time $capture [expr {$capture - $time}]]
                dict lappend leads $corner [expr {$capture - $time}]
            }
        }
    }
    dict for {corner values} $leads {
        lappend figures "sram_lead_${corner}_min_ns [format %.3f [tcl::mathfunc::min {*}$values]]"
        lappend figures "sram_lead_${corner}_max_ns [format %.3f [tcl::mathfunc::max {*}$values]]"
    }

    # Buffers of each clock's tree that drive a single load, the SRAMs' planned lead buffers counted apart
    foreach clock [all_clocks] {
        set single 0
        set planned 0
        set pending {}
        foreach source [get_property $clock sources] {
            set port [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$port ne "NULL"} { lappend pending [$port getNet] }
        }
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] && [[$iterm getMTerm] getName] eq "A"} {
                    set output [[$inst findITerm X] getNet]
                    set loads 0
                    foreach load [$output getITerms] { incr loads [$load isInputSignal] }
                    if {$loads == 1} {
                        if {[string match clk_lead_* [$inst getName]]} { incr planned } else { incr single }
                    }
                    lappend pending $output
                } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pending [[$inst findITerm GCLK] getNet]
                }
            }
        }
        set name [get_name $clock]
        lappend lines "$name tree: $single buffers with a single load, and $planned SRAM lead buffers with one"
        lappend figures "clock_single_load_buffers_${name} $single"
    }

    set channel [open $report_dir/$stage.clock.rpt w]
    puts $channel [join $lines "\n"]
    puts $channel ""
    close $channel
    foreach corner $corners {
        report_clock_skew -corner $corner -digits 3 >> $report_dir/$stage.clock.rpt
    }
    set channel [open $report_dir/$stage.figures a]
    puts $channel [join $figures "\n"]
    close $channel
    puts [join $lines "\n"]
}
