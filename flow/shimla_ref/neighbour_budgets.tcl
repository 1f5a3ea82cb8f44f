# STREAM PORTS FOR REPAIR
# The raster front end and the comparator are balanced to 5.1 ns of insertion delay at the slow corner, later than
# our registers' mean arrival, from which the constraints count the stream budgets. For setup repair the stream
# inputs' budgets count from 5.1 ns instead, so that the repair sizes the wires from the pins and the logic behind
# dot_valid for the neighbours' clock. The stage reads the constraints again once its repair is done.
set neighbour_lead [expr {max(0.0, 5.1 - [mean_clock_arrival core_clk slow])}]
set neighbour_reference [at_mean_arrival core_clk]
set_input_delay {*}$neighbour_reference -max [expr {2.9 + $neighbour_lead}] [get_ports {dot_valid dot_data[*]}]
set_input_delay {*}$neighbour_reference -max [expr {3.2 + $neighbour_lead}] [get_ports ref_ready]
puts [format "stream input budgets %.3f ns later for the repair" $neighbour_lead]

# The output budgets hang on the register nearest the mean arrival, and each session picks its own. On run 32 the
# final stage took one 0.042 ns later than the flat check's, and ref_data[26] read +0.035 ns there and -0.008 ns in
# the flat check, while the stage before had left it above its 0.12 ns margin. The repair takes outputs 0.15 ns
# tighter, which also gives the long wires to the east pins drivers of their own size.
set stream_output_margin 0.15
set_output_delay {*}$neighbour_reference -max [expr {2.9 + $stream_output_margin}] [get_ports dot_ready]
set_output_delay {*}$neighbour_reference -max [expr {3.2 + $stream_output_margin}] [get_ports {ref_valid ref_data[*]}]
