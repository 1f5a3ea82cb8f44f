# Setup at the slow corner and hold at the fast one, with the worst paths and the electrical limits.
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 -corner slow > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 -corner fast > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_design_area
  puts "$stage setup: worst [sta::format_time [sta::worst_slack_cmd max] 3] ns, total [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
  puts "$stage hold: worst [sta::format_time [sta::worst_slack_cmd min] 3] ns, total [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
}

# Extracted parasitics for every corner. The extraction alone left the corners' wires unannotated in a fresh
# session (0 fF on clk against 54 fF in its SPEF), so they go through a SPEF file.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}
