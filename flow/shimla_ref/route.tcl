source flow/common/open.tcl
set_thread_count 6

# FILLERS
# Plain fillers only: decap cells break a Metal1 rule of the kit. Placed before routing, they route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $::env(REPORTS_DIR)/8_route_drc.rpt -verbose 1

# PORT BUDGETS ON WIRES
# The budgets take the register nearest the mean clock arrival as they are read, so they are read again over
# estimated wires before the repair on the router's own extraction.
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
run_hook route

# ANTENNAS
# A second round of diodes and routing only where the first left violations.
if {[check_antennas -report_file $::env(REPORTS_DIR)/8_route_antenna.rpt] > 0} {
  repair_antennas -ratio_margin 30
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $::env(REPORTS_DIR)/8_route_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/8_route_antenna.rpt
}

# REPORTS
write_db $::env(OUTPUT)
extract_for_timing $::env(RESULTS_DIR)/8_route.spef
report_stage 8_route
source flow/shimla_ref/report_paths.tcl
