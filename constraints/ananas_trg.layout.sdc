# Ananas-TRG layout constraints

source [file join [file dirname [info script]] ananas_trg.func.sdc]

# Layout leaves scan_en free, unlike either mode on its own, so that the shift paths get a buffer tree and
# hold repair. Sign-off still times each mode with its own value.
unset_case_analysis [get_ports scan_en]
# The reset bypass is left free too, so that the resets' paths through it get a buffer tree.
unset_case_analysis [get_ports test_mode]

# With scan_en free, its paths would be timed at the functional periods, and those into the core domain
# would fall under the crossing bound through its APB input delay. It changes only in scan shift, whose
# 40 ns period holds four core periods, so every path from it is bounded to four core periods.
set_max_delay [expr {4 * $core_period}] -from [get_ports scan_en]

# Give hold into the SRAMs a margin of its own. Their slow-corner hold requirement on the data and address
# pins is near a nanosecond, and the delay cells in the channels must cover the estimate's error there;
# elsewhere the flow repairs hold to the plain uncertainty, which the channels' margin once cost
# about 2,400 delay cells on scan and data paths (design review, R-9).
set_clock_uncertainty -hold [expr {0.05 + 0.1}] [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
