# Ananas-TRG scan shift mode

set shift_period 40.0

# Core clock
create_clock -name core_clk -period $shift_period [get_ports clk]

# APB clock
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]

# Margins on every clock
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift holds the scan enable high throughout.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets directly while it shifts, past the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set budget [expr {0.25 * $shift_period}]

# Pad frames, strip stream and candidate
set core_inputs [get_ports {pad_data[*] pad_valid[*] pad_sof strip_valid[*] strip_group[*] strip_charge[*] strip_bcid[*]}]
set core_outputs [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $budget $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $budget $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan chains 0 to 6 shift on the core clock, chain 7 on the APB clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max $budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# Scan enable reaches both domains
set_input_delay {*}$core -max $budget [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -add_delay -max $budget [get_ports scan_en]
set_input_delay {*}$apb -add_delay -min 0.0 [get_ports scan_en]

# The two clocks stay unrelated in scan shift, and no chain crosses between them. Functional paths between
# the domains keep the functional bound of one core period, so that this mode never times them looser.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to APB paths are bounded alike.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold has no meaning between unrelated clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Resets are driven by the tester like the other inputs, and their logic paths need a clock to be timed.
set_input_delay {*}$core -max $budget [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb -max $budget [get_ports apb_rst_n]
set_input_delay {*}$apb -min 0.0 [get_ports apb_rst_n]

# With test_mode high the tester drives every register's clear straight from the reset ports. The tester
# holds them steady for a whole shift period around each change, so they are bounded to half of it.
set_max_delay [expr {0.5 * $shift_period}] -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# The tester changes a reset only while the clocks are stopped, so the reset has no hold relation to them.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
