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
# Each minimum is the group's shortest top-side delay over the four placements in three of the top's layouts
# (budgets 1 to 3), at either corner and in either mode, less a margin of 0.10 ns and rounded down to 0.05 ns. The
# plan derives them (partition port budgets), and flow/splat_bank/port_budgets.sh measures a top layout again.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# BANK PORT OPERATIONS
# Shortest 0.055 ns, u_part2 at the fast corner (budgets 1).
set bank_inputs [get_ports {bank_valid* bank_clear* bank_addr* bank_data*}]
set_input_delay {*}$outside -max 4.0 $bank_inputs
set_input_delay {*}$outside -min -0.05 $bank_inputs

# RETIRE READ DATA
# Shortest 0.049 ns, u_part1 at the fast corner (budgets 2).
set retire_outputs [get_ports {ret_valid ret_data*}]
set_output_delay {*}$outside -max 4.0 $retire_outputs
set_output_delay {*}$outside -min -0.10 $retire_outputs

# REQUEST PATHS
# Shortest 0.018 ns out (u_part0, budgets 3) and 0.073 ns in (u_part0, budgets 2), both at the fast corner.
set request_outputs [get_ports {req_valid* req_port* req_addr* req_data* req_tag* req_line*}]
set_output_delay {*}$outside -max 1.5 $request_outputs
set_output_delay {*}$outside -min -0.10 $request_outputs
set_input_delay {*}$outside -max 1.5 [get_ports req_ready*]
set_input_delay {*}$outside -min -0.05 [get_ports req_ready*]

# DOT STREAM
# Shortest 0.182 ns in (budgets 2) and 0.304 ns out (budgets 1), both u_part0 at the fast corner.
set dot_inputs [get_ports {dot_valid dot_size*}]
set_input_delay {*}$outside -max 2.5 $dot_inputs
set_input_delay {*}$outside -min 0.05 $dot_inputs
set_output_delay {*}$outside -max 2.5 [get_ports dot_ready]
set_output_delay {*}$outside -min 0.20 [get_ports dot_ready]

# CONFIGURATION BUS
# Shortest 0.104 ns in (budgets 2) and 0.040 ns out (budgets 3), both u_part0 at the fast corner.
set config_inputs [get_ports {cfg_valid cfg_write cfg_table* cfg_addr* cfg_upper cfg_wdata* cfg_start cfg_lines*}]
set_input_delay {*}$outside -max 2.5 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set config_outputs [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -max 4.0 $config_outputs
set_output_delay {*}$outside -min -0.10 $config_outputs

# ROW PROGRESS
# Shortest 0.142 ns, u_part1 at the fast corner (budgets 2).
set_output_delay {*}$outside -max 4.0 [get_ports lane_lines*]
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
# The chains shift only in shift mode, but their ports keep the slow budget here too, so that every port is
# timed in every mode. Shortest 0.131 ns in (u_part2, budgets 3) and -0.012 ns out (u_part1, budgets 2), both at
# the fast corner.
set_input_delay {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.15 [get_ports scan_out*]
