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

# COMMON TRUNK
# The raster front end and the comparator are balanced to the specification's 5.1 ns, so a chain of buffers between
# clk and the tree's root brings our own arrival close to it. It sits ahead of every branch, so paths between our
# registers keep the same skew and get back the chain's derates as common path pessimism. At about 0.1 ns a stage
# at the slow corner, 20 stages take the latest sink from 2.7 to about 4.8 ns.
set trunk_stages 20
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set clock_port [$block findBTerm clk]
set trunk_net [$clock_port getNet]
set root_inputs [$trunk_net getITerms]
if {[llength $root_inputs] != 1} {
  error "clk drives [llength $root_inputs] pins after the tree is built, not only its root buffer"
}
set root_input [lindex $root_inputs 0]
set port_box [$clock_port getBBox]
set root_location [[$root_input getInst] getLocation]
set port_x [$port_box xCenter]
set port_y [$port_box yMax]
$root_input disconnect
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set fraction [expr {($stage + 1.0) / ($trunk_stages + 1)}]
  set x [expr {round($port_x + $fraction * ([lindex $root_location 0] - $port_x))}]
  set y [expr {round($port_y + $fraction * ([lindex $root_location 1] - $port_y))}]
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_trunk_$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm X] connect $output
  set trunk_net $output
}
$root_input connect $trunk_net
global_connect
run_hook cts

# PORT BUDGETS BEHIND THE TREE
# The budgets take the register nearest the mean clock arrival as they are read, so the tree's wires are estimated
# first, and again after the constraints for the loads that they set.
set ::clock_tree_built 1
estimate_parasitics -placement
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
source flow/shimla_ref/neighbour_budgets.tcl
repair_timing -setup -setup_margin 0.05
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_stage 6_cts
source flow/shimla_ref/report_paths.tcl
write_db $::env(OUTPUT)
