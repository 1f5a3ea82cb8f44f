# CLOCKS
create_clock -name core_clk -period 6.451 [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# FUNCTIONAL MODE
# Scan enable and the test bypass of the reset synchronizers are held off in functional operation. The flow
# leaves scan enable free (flow_scan_free) and times it as an input, so that timing repair also sees the shift
# paths and buffers the enable.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# PARTITION LANE INDEX
# Each partition learns its lane from two inputs that the top ties, so they never switch and are held constant.
foreach lane {0 1 2 3} {
  set_case_analysis [expr {$lane & 1}] [get_pins "u_part$lane/lane_index\[0\]"]
  set_case_analysis [expr {$lane >> 1}] [get_pins "u_part$lane/lane_index\[1\]"]
}

# PARTITION TIED REQUEST BYTES
# A partition ties the last byte of each odd request path's word to zero, because no weight reaches it, and its
# abstract gives those pins no arcs. They are held constant, so the slot registers behind them are not left open.
foreach lane {0 1 2 3} {
  foreach path {1 3 5 7} {
    for {set bit 24} {$bit < 32} {incr bit} {
      set_case_analysis 0 [get_pins "u_part$lane/req_data\[[expr {32 * $path + $bit}]\]"]
    }
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at our registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# SCAN ENABLE IN THE FLOW
# The tester's scan enable is timed from the mean clock arrival, as the shift mode's scan ports are, so that its
# balanced tree is not padded against the ideal clock edge.
# Its paths into the APB domain would read as a core-to-APB crossing, which they are not: in shift both
# domains run on the one tester clock of the shift constraints.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks apb_clk]
}

# DOT STREAM, WEST EDGE
set dot_inputs [get_ports {dot_valid dot_data[*]}]
set_input_delay {*}$core_outside -max 2.9 $dot_inputs
set_input_delay {*}$core_outside -min 0.0 $dot_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports dot_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports dot_ready]

# REFERENCE STREAM, EAST EDGE
set ref_outputs [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core_outside -max 3.2 [get_ports ref_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ref_ready]
set_output_delay {*}$core_outside -max 3.2 $ref_outputs
set_output_delay {*}$core_outside -min 0.0 $ref_outputs

# APB, SOUTH EDGE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN PORTS
# The chain ends stay wired in functional mode, so they keep a short budget there; chain 8 holds the APB domain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# CLOCK DOMAIN CROSSINGS
# Every path from apb_clk to core_clk ends in a two-flop synchronizer or in a capture register that loads only
# after the synchronized request, so it carries no hold check. The bound keeps the held address and data ahead
# of the request.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The acknowledge, read data and READY status return to apb_clk through synchronizers or held registers read
# after the synchronized acknowledge, so they carry no hold check. The bound keeps read data ahead of the acknowledge.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ASYNCHRONOUS RESETS
# rst_n and presetn are asserted asynchronously and released through synchronizers in each domain, so they carry
# no hold check. Each is launched by its own clock only to be traced; the bound keeps its spread across the die
# within a core period.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock apb_clk [get_ports presetn]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
