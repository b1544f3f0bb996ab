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
