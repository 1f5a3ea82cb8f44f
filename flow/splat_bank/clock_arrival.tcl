set_thread_count 4

# DESIGN
# One corner a session, with the partition's routed database and its extracted parasitics.
read_db $::env(INPUT)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# CONSTRAINTS
# The loads come before the parasitics, because a load set after them is timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# MEAN ARRIVAL
# The port budgets count from this figure, the mean clock arrival at the partition's registers.
set mean [mean_clock_arrival core_clk]
if {$mean <= 0.0} {
  error "no clock arrival at the partition's registers"
}
puts [format "partition mean arrival %.4f ns" $mean]
