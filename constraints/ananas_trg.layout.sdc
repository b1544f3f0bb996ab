# Ananas-TRG layout constraints

source [file join [file dirname [info script]] ananas_trg.func.sdc]

# Layout leaves scan_en and test_mode free, unlike either mode on its own. The shift paths and the reset
# bypass then get buffer trees and hold repair, and sign-off still times each mode with its own values.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# With scan_en free, its paths would be timed at the functional periods, and those into the core domain
# would fall under the crossing bound through its APB input delay. It changes only in scan shift, whose
# 40 ns period holds four core periods, so every path from it is bounded to four core periods.
set_max_delay [expr {4 * $core_period}] -from [get_ports scan_en]
