source flow/common/open.tcl
set_thread_count 6

# ROUNDS
# The centre's detours make the routed slot-to-centre paths up to 0.5 ns slower than global route's estimate, and
# the cells that drive them were sized for that estimate. Each round repairs on the global route of the routed
# layout, routes in detail again and reads the slack on the new extraction. Rounds stop once setup is met.
set spef $::env(RESULTS_DIR)/8_eco.spef
extract_for_timing $spef

# PORT BUDGETS ON THE EXTRACTED WIRES
# The budgets take the register nearest the mean clock arrival as they are read, so they are read again over the
# extraction, which is read again after them for the loads that they set.
read_sdc $::env(SDC_FILE)
foreach corner [sta::corners] {
  read_spef -corner [$corner name] [corner_spef $spef [$corner name]]
}
report_stage 8_eco_before

# The rounds work to the stream ports' repair budgets, and the constraints are read again for the reports.
source flow/shimla_ref/neighbour_budgets.tcl
foreach corner [sta::corners] {
  read_spef -corner [$corner name] [corner_spef $spef [$corner name]]
}
report_stage 8_eco_stream_budgets

# SLEW ON THE ROUTED WIRES
# The routed detours leave small drivers on long nets (run 29: 565 pins over 1.0 ns of slew, a nand4_1 at 1.8 ns
# on the crossbar path that missed setup in sign-off), so the design repair of each round takes a 1.0 ns limit.
# Rounds run until setup holds with the repair's margin, which covers the 0.07 ns by which sign-off's extraction
# read run 30's worst crossbar path slower than this stage's.
# The partitions' output pins drive their nets straight. On run 33 a 2.1 mm net from u_part3's cfg_rdata[17] to the
# register block had no repeater and read 2.52 ns of slew in sign-off (at most 2.507), while the last round's design
# repair, at 1.0 ns, found no net over. Each round therefore also buffers every net longer than 1 mm, and the first
# round always runs.
set_max_transition 1.0 [current_design]
set eco_margin 0.12
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1 && [sta::worst_slack -max] >= $eco_margin} break

  # REPAIR
  remove_fillers
  global_route -start_incremental
  repair_design -max_wire_length 1000
  repair_timing -setup -setup_margin $eco_margin
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion

  # DETAILED ROUTE
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $::env(REPORTS_DIR)/8_eco_drc.rpt -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/8_eco_antenna.rpt] > 0} {
    repair_antennas -ratio_margin 30
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
      -output_drc $::env(REPORTS_DIR)/8_eco_drc.rpt -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/8_eco_antenna.rpt
  }
  extract_for_timing $spef
  report_stage 8_eco_round_$round
}

# REPORTS
read_sdc $::env(SDC_FILE)
foreach corner [sta::corners] {
  read_spef -corner [$corner name] [corner_spef $spef [$corner name]]
}
write_db $::env(OUTPUT)
report_stage 8_eco
source flow/shimla_ref/report_paths.tcl
