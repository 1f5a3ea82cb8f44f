source flow/common/open.tcl

# CLOCK TREE
# The fan-out limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. The skew bound keeps the
# partition's share of the block's 0.7 ns.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.25
set_propagated_clock [all_clocks]
run_hook cts

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/5_cts_latency.txt

# REPAIR
# Hold into the SRAMs' inputs needs margin at the slow corner as well as the fast one.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_stage 5_cts
write_db $::env(OUTPUT)
