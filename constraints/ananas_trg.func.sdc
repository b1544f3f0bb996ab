# Ananas-TRG functional mode

set core_period 8.316
set apb_period 25.0

# Core clock
create_clock -name core_clk -period $core_period [get_ports clk]

# APB clock
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Margins on every clock
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode, not bypassed for the tester.
set_case_analysis 0 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Pad frames
set pad_inputs [get_ports {pad_data[*] pad_valid[*] pad_sof}]
set_input_delay {*}$core -max 3.3 $pad_inputs
set_input_delay {*}$core -min 0.0 $pad_inputs

# Strip stream
set strip_inputs [get_ports {strip_valid[*] strip_group[*] strip_charge[*] strip_bcid[*]}]
set_input_delay {*}$core -max 4.2 $strip_inputs
set_input_delay {*}$core -min 0.0 $strip_inputs

# Candidate
set cand_outputs [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core -max 3.7 $cand_outputs
set_output_delay {*}$core -min 0.0 $cand_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 12.5 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 12.5 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan chains 0 to 6 shift on the core clock, chain 7 on the APB clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.25 * $core_period}]
set apb_scan_budget [expr {0.25 * $apb_period}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# Scan enable reaches both domains
set_input_delay {*}$core -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -add_delay -max $apb_scan_budget [get_ports scan_en]
set_input_delay {*}$apb -add_delay -min 0.0 [get_ports scan_en]

# The two clocks have no fixed phase. Every path from the APB domain into the core domain ends at a
# synchronizer or at a word that a synchronized handshake qualifies, so it is bounded to one core period
# to keep the word settled before the handshake is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Paths from the core domain into the APB domain end at synchronizers or at status words held stable by a
# handshake, so they get the same one-core-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold has no meaning between unrelated clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The resets are asserted without a clock and released through a synchronizer in their own domain. Bound
# them to one period of that domain so that every first stage sees the assertion within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Release is resynchronized, so the raw reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# The APB reset gets the same treatment with the APB period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# Release is resynchronized, so the raw reset has no hold relation to any clock.
set_false_path -hold -from [get_ports apb_rst_n]
