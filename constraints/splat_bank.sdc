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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# BANK PORT OPERATIONS
set bank_inputs [get_ports {bank_valid* bank_clear* bank_addr* bank_data*}]
set_input_delay {*}$outside -max 4.0 $bank_inputs
set_input_delay {*}$outside -min 0.0 $bank_inputs

# RETIRE READ DATA
set retire_outputs [get_ports {ret_valid ret_data*}]
set_output_delay {*}$outside -max 4.0 $retire_outputs
set_output_delay {*}$outside -min 0.0 $retire_outputs

# REQUEST PATHS
set request_outputs [get_ports {req_valid* req_port* req_addr* req_data* req_tag* req_line*}]
set_output_delay {*}$outside -max 1.5 $request_outputs
set_output_delay {*}$outside -min 0.0 $request_outputs
set_input_delay {*}$outside -max 1.5 [get_ports req_ready*]
set_input_delay {*}$outside -min 0.0 [get_ports req_ready*]

# DOT STREAM
set dot_inputs [get_ports {dot_valid dot_size*}]
set_input_delay {*}$outside -max 2.5 $dot_inputs
set_input_delay {*}$outside -min 0.0 $dot_inputs
set_output_delay {*}$outside -max 2.5 [get_ports dot_ready]
set_output_delay {*}$outside -min 0.0 [get_ports dot_ready]

# CONFIGURATION BUS
set config_inputs [get_ports {cfg_valid cfg_write cfg_table* cfg_addr* cfg_upper cfg_wdata* cfg_start cfg_lines*}]
set_input_delay {*}$outside -max 2.5 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set config_outputs [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -max 4.0 $config_outputs
set_output_delay {*}$outside -min 0.0 $config_outputs

# ROW PROGRESS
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
# timed in every mode.
set_input_delay {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
