source flow/common/open.tcl
set_thread_count 6
set block [ord::get_db_block]

# CLOCK TREE
# The fan-out limit of 8 binds the tree too. The partitions' timing views carry their internal latency
# (max_clock_tree_path), which the tree builder takes as each partition clock pin's insertion delay: the top's own
# flops are delayed by that much behind the partition pins, in the trunk of their own subtree ahead of its
# branches. The skew bound keeps the top's share of the block's 0.7 ns.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.3
set_propagated_clock [all_clocks]
run_hook cts

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# INSERTION DELAY
# From clk to each partition clock pin, and on to its registers by the partition's own latency, against the
# top's flops; the plan allows 2.8 ns to a partition pin and 5.1 ns in all.
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/6_cts_latency.txt
report_clock_skew > $::env(REPORTS_DIR)/6_cts_skew.txt
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -corner $corner > $::env(REPORTS_DIR)/6_cts_latency_$corner.txt
}

# REPAIR
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_stage 6_cts
source flow/shimla_ref/report_paths.tcl
write_db $::env(OUTPUT)
