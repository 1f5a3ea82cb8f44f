# CROSSBAR PATHS
# The three crossings of the spine that the plan budgets at about 1.5 mm of wire each.
set slots [get_cells u_xbar.g_slot*]
set outputs [get_cells u_xbar.g_port*.u_output.*]
set bank_pins [get_pins u_part*/bank_*]
set crossbar_paths [list \
  slot_to_centre [list -from $slots -to $outputs] \
  grant_loop [list -from $slots -to $slots] \
  centre_to_bank_port [list -from $outputs -to $bank_pins]]
foreach {name selection} $crossbar_paths {
  set file $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUTPUT)]]_$name.txt
  report_checks -path_delay max {*}$selection -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 -corner slow > $file
  set path [lindex [find_timing_paths -path_delay max {*}$selection -corner slow] 0]
  if {$path eq ""} {
    error "crossbar path $name: no timed path"
  }
  puts [format "crossbar %-20s slack %7.3f ns, %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
