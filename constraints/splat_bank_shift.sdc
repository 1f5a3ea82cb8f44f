# CORE CLOCK
# The tester shifts at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode opens every clock gate, selects the scan inputs of the registers and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SCAN CHAINS
# The minimum delays are those of the functional mode, group by group, since the top-side delays are the same in
# both modes. The longest scan input is 12.128 ns (u_part1, budgets 5 on run 27).
set_input_delay {*}$outside -max 12.35 [get_ports scan_in*]
set_input_delay {*}$outside -min -0.05 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.15 [get_ports scan_out*]

# FUNCTIONAL PORTS
# They keep 4.0 ns, or the functional maximum where that is longer, and their functional minimum delays, so that
# the same top serves both modes.
set bank_inputs [get_ports {bank_valid* bank_clear* bank_addr* bank_data*}]
set_input_delay {*}$outside -max 4.0 $bank_inputs
set_input_delay {*}$outside -min -0.10 $bank_inputs
set retire_outputs [get_ports {ret_valid ret_data*}]
set_output_delay {*}$outside -max 4.0 $retire_outputs
set_output_delay {*}$outside -min -0.10 $retire_outputs
set request_outputs [get_ports {req_valid* req_port* req_addr* req_data* req_tag* req_line*}]
set_output_delay {*}$outside -max 4.55 $request_outputs
set_output_delay {*}$outside -min -0.10 $request_outputs
set_input_delay {*}$outside -max 4.0 [get_ports req_ready*]
set_input_delay {*}$outside -min -0.10 [get_ports req_ready*]
set dot_inputs [get_ports {dot_valid dot_size*}]
set_input_delay {*}$outside -max 4.0 $dot_inputs
set_input_delay {*}$outside -min 0.05 $dot_inputs
set_output_delay {*}$outside -max 4.6 [get_ports dot_ready]
set_output_delay {*}$outside -min 0.20 [get_ports dot_ready]
set config_control [get_ports {cfg_valid cfg_write cfg_table* cfg_start cfg_lines*}]
set_input_delay {*}$outside -max 4.0 $config_control
set_input_delay {*}$outside -min -0.05 $config_control
set config_data [get_ports {cfg_addr* cfg_upper cfg_wdata*}]
set_input_delay {*}$outside -max 4.0 $config_data
set_input_delay {*}$outside -min -0.10 $config_data
set config_outputs [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -max 4.0 $config_outputs
set_output_delay {*}$outside -min -0.10 $config_outputs
set_output_delay {*}$outside -max 4.4 [get_ports lane_lines*]
set_output_delay {*}$outside -min 0.0 [get_ports lane_lines*]
set_input_delay {*}$outside -max 4.0 [get_ports lane_index*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_index*]

# RESET
# With test_mode at 1 rst_n reaches every register's reset directly. It changes only while the clock is stopped,
# so it keeps a bound on its wire and no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
