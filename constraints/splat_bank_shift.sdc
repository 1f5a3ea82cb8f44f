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
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# They keep their functional budgets, so that the same top serves both modes.
set data_inputs [get_ports {bank_* req_ready* dot_valid dot_size* cfg_valid cfg_write cfg_table* cfg_addr* cfg_upper cfg_wdata* cfg_start cfg_lines* lane_index*}]
set_input_delay {*}$outside -max 4.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set data_outputs [get_ports {req_valid* req_port* req_addr* req_data* req_tag* req_line* ret_* dot_ready cfg_rvalid cfg_rdata* lane_lines*}]
set_output_delay {*}$outside -max 4.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESET
# With test_mode at 1 rst_n reaches every register's reset directly. It changes only while the clock is stopped,
# so it keeps a bound on its wire and no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
