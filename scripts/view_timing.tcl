# Ananas-TRG static timing from hand-off views

set out $::env(TIMING_OUT)
set started [clock seconds]

# Read the corner's libraries, the netlist and its parasitics
source flow/settings.tcl
source flow/lib/corners.tcl
foreach file [concat [corner_libraries $::env(TIMING_CORNER)] $::env(TIMING_LIBS)] {
    read_liberty $file
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
if {$::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
}
read_sdc $::env(TIMING_SDC)

# Write the worst slacks, and each port's with TIMING_PORTS
set channel [open $out.part w]
puts $channel "setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $channel "hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
if {$::env(TIMING_PORTS)} {
    foreach port [get_ports *] {
        set net [get_nets -quiet [get_full_name $port]]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
        puts $channel "port [get_full_name $port] [get_property $port direction] $loads\
            [get_property $port slack_max] [get_property $port slack_min]"
    }
}
puts $channel end
close $channel
file rename -force $out.part $out
puts "timing: $out written in [expr {[clock seconds] - $started}] s"
exit
