source flow/common/open.tcl

# LAYERS
# Metal2 carries the pin access and most of the crowd, so it gets the largest reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORTS_DIR)/6_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_grt_before_repair

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_grt_congestion_repaired.rpt
run_hook grt

# ANTENNAS
repair_antennas -ratio_margin 30
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage 6_grt
write_db $::env(OUTPUT)
