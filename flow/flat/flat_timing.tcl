set corner $::env(CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures {}

# One corner a session, as the sign-off times each corner, so that no figure mixes two corners.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
# The partition enters as its routed netlist, under the top's netlist of the stage in use.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier shimla_ref
set partitions [lsort [lmap cell [get_cells -filter "ref_name == splat_bank" *] {get_full_name $cell}]]
puts "partitions: [join $partitions { }]"
if {[llength $partitions] != 4} {
  lappend failures "[llength $partitions] partition instances, not 4"
}

# PARASITICS
# Both levels' wires take the corner's capacitance scale, as in sign-off.
source flow/common/report.tcl
set ::env(WIRE_CORNERS) 1
set top_spef [corner_spef $::env(TOP_SPEF) $corner $reports]
set partition_spef [corner_spef $::env(PARTITION_SPEF) $corner $reports]
proc read_parasitics {} {
  global top_spef partition_spef partitions
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
}
read_parasitics

# CONSTRAINTS
# The top's functional constraints. Scan enable and test mode are held at 0 by case analysis. The port budgets
# take the register nearest the mean clock arrival as they are read, so the wires must be there already, and the
# parasitics are read again after the constraints, because a load set after them is timed wrongly.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
read_parasitics
puts "wire capacitance scale at $corner: [wire_scale $corner]"
puts "top parasitics: $::env(TOP_SOURCE)"
puts "partition parasitics: $::env(PARTITION_SPEF)"

# ANNOTATION
# A driver whose net has no load (the unused read data of the write ports, the ignored address bits) has no
# wire to annotate. It is listed apart. Every other unannotated driver fails the check.
report_parasitic_annotation -report_unannotated > $reports/annotation_$corner.txt
set unannotated {}
set unloaded {}
set listed 0
set stream [open $reports/annotation_$corner.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> found]} {
    set listed 1
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set name [string map {\\ {}} $name]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads {}
  if {$net ne ""} {
    set loads [lsearch -all -inline -not -exact [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}] $name]
    lappend loads {*}[lsearch -all -inline -not -exact [lmap other [get_ports -quiet -of_objects $net] {get_full_name $other}] $name]
  }
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
close $stream
if {!$listed} {
  lappend failures "no annotation count in $reports/annotation_$corner.txt"
}
puts "FIGURE flat_unannotated_nets_$corner [llength $unannotated]"
puts "drivers without a load, not annotated: [llength $unloaded]"
foreach name [lrange $unannotated 0 9] {
  puts "  unannotated: $name"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] unannotated nets"
}

# SLACK
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 > $reports/setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 > $reports/hold_$corner.txt
foreach {check side} {setup max hold min} {
  set worst [sta::format_time [sta::worst_slack_cmd $side] 3]
  set total [sta::format_time [sta::total_negative_slack_cmd $side] 3]
  puts [format "FIGURE flat_%s_wns_ns_%s %.3f" $check $corner $worst]
  puts [format "FIGURE flat_%s_tns_ns_%s %.3f" $check $corner $total]
  if {$worst < 0} {
    lappend failures [format "%s slack %.3f ns" $check $worst]
  }
}

# PARTITION EDGE
# Worst paths into the partitions through their inputs and out of them through their outputs, clock pins aside.
set partition_inputs [get_pins -filter "direction == input" [lmap partition $partitions {string cat $partition /*}]]
set partition_inputs [lsearch -all -inline -not -glob [lmap pin $partition_inputs {get_full_name $pin}] */clk]
set partition_outputs [lmap pin [get_pins -filter "direction == output" [lmap partition $partitions {string cat $partition /*}]] {get_full_name $pin}]
# Each is reported once from any start and once from registers alone, since ports often lead the first list.
set registers [all_registers -clock core_clk]
foreach {direction pins} [list top_to_partition $partition_inputs partition_to_top $partition_outputs] {
  foreach {check side} {setup max hold min} {
    foreach {start from} [list any {} registers [list -from $registers]] {
      set report $reports/${direction}_${check}_${start}_$corner.txt
      report_checks -path_delay $side {*}$from -through [get_pins $pins] -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $report
      set path [lindex [find_timing_paths -path_delay $side {*}$from -through [get_pins $pins] -sort_by_slack] 0]
      if {$path eq ""} {
        lappend failures "no timed $check path $direction from $start"
        continue
      }
      puts [format "edge %-16s %-5s %-9s slack %7.3f ns, %s to %s" $direction $check $start [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

if {[llength $failures]} {
  puts "FLAT TIMING FAIL $corner: [join $failures {; }]"
} else {
  puts "FLAT TIMING PASS $corner"
}
set timing_failures [llength $failures]

# CLOCK ARRIVALS
# Every flop and SRAM clock pin of core_clk on both levels, from the clk port. The spread is taken within the late
# analysis, so that the derates do not count as skew.
set clock_failures {}
if {!$::clock_tree_built} {
  lappend clock_failures "the top has no clock tree in this stage"
} else {
  set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
  set falling [all_registers -fall_clock core_clk -edge_triggered -clock_pins]
  if {[llength $falling]} {
    lappend clock_failures "[llength $falling] registers on the falling edge, which this measure does not cover"
  }
  set memories 0
  set latest -1e9
  set earliest 1e9
  set early_earliest 1e9
  set missing {}
  set stream [open $reports/clock_arrivals_$corner.txt w]
  foreach pin $sinks {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      lappend missing $name
      continue
    }
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
      incr memories
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin $name
    }
    set early_earliest [expr {min($early_earliest, $early)}]
    puts $stream [format "%.3f %.3f %s" $late $early $name]
  }
  close $stream
  set skew [expr {$latest - $earliest}]
  puts "clock pins: [llength $sinks], of them SRAM clock pins: $memories"
  puts [format "latest arrival %.3f ns at %s" $latest $latest_pin]
  puts [format "earliest arrival %.3f ns at %s (early analysis %.3f ns)" $earliest $earliest_pin $early_earliest]
  puts [format "FIGURE insertion_delay_ns_%s %.3f" $corner $latest]
  puts [format "FIGURE clock_skew_ns_%s %.3f" $corner $skew]
  if {[llength $missing]} {
    lappend clock_failures "[llength $missing] clock pins without an arrival, first [lindex $missing 0]"
  }
  if {$memories != 44} {
    lappend clock_failures "$memories SRAM clock pins, not 44"
  }
  if {$latest > 5.1} {
    lappend clock_failures [format "insertion delay %.3f ns over 5.1" $latest]
  }
  if {$skew > 0.7} {
    lappend clock_failures [format "skew %.3f ns over 0.7" $skew]
  }
}
if {[llength $clock_failures]} {
  puts "FLAT CLOCK FAIL $corner: [join $clock_failures {; }]"
} else {
  puts "FLAT CLOCK PASS $corner"
}

# NEIGHBOUR CLOCKS
# The raster front end and the comparator are balanced to 5.1 ns of insertion delay at the slow corner, while the
# constraints count the stream budgets from our own mean arrival. Here the stream ports are timed once more from a
# clock of our period that reaches the neighbours 5.1 ns after clk, for setup and hold. The specification gives the
# neighbours no fast-corner figure, so at the fast corner their latency is taken as 5.1 ns scaled by our own tree's
# latest arrival at the fast corner over that at the slow one, which the slow session has written.
set neighbour_failures {}
set neighbour_latency ""
if {$corner eq "slow"} {
  set neighbour_latency 5.1
} elseif {![info exists latest] || $latest <= 0.0} {
  lappend neighbour_failures "no clock arrivals at the fast corner to scale the neighbours' latency"
} elseif {[catch {open $reports/clock_arrivals_slow.txt} stream]} {
  lappend neighbour_failures "no clock arrivals of the slow corner in $reports"
} else {
  set slow_latest 0.0
  while {[gets $stream line] >= 0} {
    set slow_latest [expr {max($slow_latest, [lindex $line 0])}]
  }
  close $stream
  if {$slow_latest <= 0.0} {
    lappend neighbour_failures "the slow corner's clock arrivals are empty"
  } else {
    set neighbour_latency [expr {5.1 * $latest / $slow_latest}]
  }
}
if {$neighbour_latency ne ""} {
  puts [format "neighbour clock latency %.3f ns at %s" $neighbour_latency $corner]
  set period [get_property [get_clocks core_clk] period]
  create_clock -name neighbour_clk -period $period
  set_clock_latency -source $neighbour_latency [get_clocks neighbour_clk]
  set_clock_uncertainty -setup 0.2 [get_clocks neighbour_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks neighbour_clk]
  set stream_inputs [get_ports {dot_valid dot_data* ref_ready}]
  set stream_outputs [get_ports {dot_ready ref_valid ref_data*}]
  set_input_delay -clock neighbour_clk -max 2.9 [get_ports {dot_valid dot_data*}]
  set_input_delay -clock neighbour_clk -min 0.0 [get_ports {dot_valid dot_data*}]
  set_input_delay -clock neighbour_clk -max 3.2 [get_ports ref_ready]
  set_input_delay -clock neighbour_clk -min 0.0 [get_ports ref_ready]
  set_output_delay -clock neighbour_clk -max 2.9 [get_ports dot_ready]
  set_output_delay -clock neighbour_clk -min 0.0 [get_ports dot_ready]
  set_output_delay -clock neighbour_clk -max 3.2 [get_ports {ref_valid ref_data*}]
  set_output_delay -clock neighbour_clk -min 0.0 [get_ports {ref_valid ref_data*}]
  foreach {check delay} {setup max hold min} {
    foreach {direction from_to} [list inputs [list -from $stream_inputs] outputs [list -to $stream_outputs]] {
      report_checks -path_delay $delay {*}$from_to -group_path_count 100 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
        > $reports/neighbour_${direction}_${check}_$corner.txt
      set path [lindex [find_timing_paths -path_delay $delay {*}$from_to -sort_by_slack] 0]
      if {$path eq ""} {
        lappend neighbour_failures "no timed $check path of the stream $direction"
        continue
      }
      set slack [get_property $path slack]
      set violating [find_timing_paths -path_delay $delay {*}$from_to -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max 0]
      set launch [get_property [get_property $path startpoint_clock] name]
      set capture [get_property [get_property $path endpoint_clock] name]
      puts [format "FIGURE flat_neighbour_%s_%s_ns_%s %.3f" $direction $check $corner $slack]
      puts [format "FIGURE flat_neighbour_%s_%s_violating_endpoints_%s %d" $direction $check $corner [llength $violating]]
      puts [format "neighbour %-7s %-5s slack %7.3f ns, %s (%s) to %s (%s)" $direction $check $slack \
        [get_full_name [get_property $path startpoint]] $launch [get_full_name [get_property $path endpoint]] $capture]
      if {"neighbour_clk" ni [list $launch $capture]} {
        lappend neighbour_failures "the worst stream $direction $check path is not timed against the neighbours' clock"
      }
      if {$slack < 0} {
        lappend neighbour_failures [format "stream %s %s %.3f ns against a %.3f ns neighbour clock" \
          $direction $check $slack $neighbour_latency]
      }
    }
  }
}
if {[llength $neighbour_failures]} {
  puts "FLAT NEIGHBOUR FAIL $corner: [join $neighbour_failures {; }]"
} else {
  puts "FLAT NEIGHBOUR PASS $corner"
}

if {$timing_failures || [llength $clock_failures] || [llength $neighbour_failures]} {
  exit 1
}
