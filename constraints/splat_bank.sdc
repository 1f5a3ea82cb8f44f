# CORE CLOCK
create_clock -name core_clk -period 6.451 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan and the reset bypass off. The flow leaves both free (flow_scan_free) so that
# timing repair also sees the shift paths; sign-off always reads them held.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views for the top are written without drivers, because the top's own cells drive these pins.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Each minimum is the group's shortest top-side delay over the four placements, at either corner and in either
# mode, less a margin of 0.10 ns and rounded down to 0.05 ns, or the earlier figure where that is lower. A maximum
# that the top's layout exceeded is its longest top-side delay at the slow corner plus 0.20 ns, rounded up to
# 0.05 ns. The figures in the comments are budgets 5 (run 27). The plan derives the set (partition port budgets),
# flow/splat_bank/budget_views.py gives the top's flow a view of the partition made from it, and
# flow/splat_bank/port_budgets.sh measures a top layout against it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# BANK PORT OPERATIONS
# Shortest 0.001 ns (u_part0, fast), longest 1.997 ns (u_part0).
set bank_inputs [get_ports {bank_valid* bank_clear* bank_addr* bank_data*}]
set_input_delay {*}$outside -max 4.0 $bank_inputs
set_input_delay {*}$outside -min -0.10 $bank_inputs

# RETIRE READ DATA
# Shortest 0.267 ns (u_part3, fast), longest 1.599 ns (u_part2).
set retire_outputs [get_ports {ret_valid ret_data*}]
set_output_delay {*}$outside -max 4.0 $retire_outputs
set_output_delay {*}$outside -min -0.10 $retire_outputs

# REQUEST PATHS
# Out: shortest 0.171 ns (u_part1, fast), longest 4.349 ns (u_part3), since req_valid and req_tag reach the slot's
# age and grant logic in the cycle in which they arrive. In: shortest 0.032 ns (u_part2, fast), longest 0.895 ns
# (u_part1).
set request_outputs [get_ports {req_valid* req_port* req_addr* req_data* req_tag* req_line*}]
set_output_delay {*}$outside -max 4.55 $request_outputs
set_output_delay {*}$outside -min -0.10 $request_outputs
set_input_delay {*}$outside -max 1.5 [get_ports req_ready*]
set_input_delay {*}$outside -min -0.10 [get_ports req_ready*]

# DOT STREAM
# In: shortest 0.248 ns (u_part0, fast), longest 2.099 ns (u_part3). Out: shortest 0.615 ns (u_part0, fast),
# longest 4.378 ns (u_part1), the dot input unit standing south of the crossbar.
set dot_inputs [get_ports {dot_valid dot_size*}]
set_input_delay {*}$outside -max 2.5 $dot_inputs
set_input_delay {*}$outside -min 0.05 $dot_inputs
set_output_delay {*}$outside -max 4.6 [get_ports dot_ready]
set_output_delay {*}$outside -min 0.20 [get_ports dot_ready]

# CONFIGURATION BUS
# Control: shortest 0.080 ns (u_part2, fast), longest 2.995 ns (u_part1). Address and data: shortest 0.032 ns
# (u_part2, fast), longest 3.630 ns (u_part1). They have budgets of their own, because the line count's compare
# inside the partition cannot take the address's. Out: shortest 0.223 ns (u_part0, fast), longest 3.289 ns (u_part3).
set config_control [get_ports {cfg_valid cfg_write cfg_table* cfg_start cfg_lines*}]
set_input_delay {*}$outside -max 3.2 $config_control
set_input_delay {*}$outside -min -0.05 $config_control
set config_data [get_ports {cfg_addr* cfg_upper cfg_wdata*}]
set_input_delay {*}$outside -max 3.85 $config_data
set_input_delay {*}$outside -min -0.10 $config_data
set config_outputs [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -max 4.0 $config_outputs
set_output_delay {*}$outside -min -0.10 $config_outputs

# ROW PROGRESS
# Shortest 0.539 ns (u_part1, fast), longest 4.187 ns (u_part2).
set_output_delay {*}$outside -max 4.4 [get_ports lane_lines*]
set_output_delay {*}$outside -min 0.0 [get_ports lane_lines*]

# LANE INDEX
# The top ties lane_index to the partition's number, so it never switches; it keeps the slow budget so that
# every input is timed.
set_input_delay {*}$outside -max 4.0 [get_ports lane_index*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_index*]

# RESET
# rst_n is asserted asynchronously and released through the partition's reset synchronizer, so it has no
# clocked budget. The bound keeps its wire short; hold has no meaning for it.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN
# The chains shift only in shift mode, but their ports are timed here too, so that every port is timed in every
# mode. In: shortest 0.073 ns (u_part2, fast), longest 4.128 ns (u_part1). Out: shortest 0.187 ns (u_part1, fast),
# longest 1.284 ns (u_part1).
set_input_delay {*}$outside -max 4.35 [get_ports scan_in*]
set_input_delay {*}$outside -min -0.05 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.15 [get_ports scan_out*]
