set_thread_count 4
set corner $::env(CORNER)
set mode $::env(MODE)
set partition_mean $::env(PARTITION_MEAN)
set instances $::env(INSTANCES)

# DESIGN
# The top's placed and globally routed database, with the partition's timing view of one corner.
read_db $::env(INPUT)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# CONSTRAINTS
# The top's own constraints of the mode, with scan enable and test mode held as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
  error "$::env(INPUT) holds no global routes"
}
estimate_parasitics -global_routing
set period [get_property [get_clocks core_clk] period]

# The top's uncertainty is taken out again, because the partition's constraints add their own.
set setup_uncertainty 0.2
set hold_uncertainty 0.05

# PORT GROUPS
# The groups of the partition's constraints, each with its minimum delay, its maximum delay in the functional and
# in the shift mode, and its pins. lane_index is left out, since the top ties it; rst_n, scan_en and test_mode carry
# no budget.
set groups {
  bank_inputs     input  -0.10 4.0  4.0   {bank_valid* bank_clear* bank_addr* bank_data*}
  retire_outputs  output -0.10 4.0  4.0   {ret_valid ret_data*}
  request_outputs output -0.10 4.55 4.55  {req_valid* req_port* req_addr* req_data* req_tag* req_line*}
  request_ready   input  -0.10 1.5  4.0   {req_ready*}
  dot_inputs      input   0.05 2.5  4.0   {dot_valid dot_size*}
  dot_ready       output  0.20 4.6  4.6   {dot_ready}
  config_control  input  -0.05 3.2  4.0   {cfg_valid cfg_write cfg_table* cfg_start cfg_lines*}
  config_data     input  -0.10 3.85 4.0   {cfg_addr* cfg_upper cfg_wdata*}
  config_outputs  output -0.10 4.0  4.0   {cfg_rvalid cfg_rdata*}
  row_progress    output  0.0  4.4  4.4   {lane_lines*}
  scan_inputs     input  -0.05 4.35 12.35 {scan_in*}
  scan_outputs    output -0.15 4.0  10.0  {scan_out*}
}

# TIMES AT A PIN
# Early and late times of the core clock's rising edge, over both data edges, from the timer's report.
proc pin_times {command pin} {
  set early {}
  set late {}
  with_output_to_variable text [list $command -digits 4 $pin]
  foreach line [split $text \n] {
    if {![string match "(core_clk ^)*" $line]} {
      continue
    }
    foreach {all edge min max} [regexp -all -inline {([rf]) (\S+):(\S+)} $line] {
      if {[string is double -strict $min]} {
        lappend early $min
      }
      if {[string is double -strict $max]} {
        lappend late $max
      }
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  if {$command eq "report_arrival"} {
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  # A required time is worst where the hold bound is latest and the setup bound earliest.
  return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
}

# COMMON CLOCK PATH
# The clock runs through one chain of single-load buffers (the trunk) before it branches, so every launch and capture
# pair shares that chain. Its early-late spread is credited back, as the timer does for a common path.
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
set common_pin ""
while {1} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    break
  }
  set outputs [lmap iterm [[[lindex $loads 0] getInst] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    break
  }
  set common_pin "[[[lindex $outputs 0] getInst] getName]/[[[lindex $outputs 0] getMTerm] getName]"
  set net [[lindex $outputs 0] getNet]
}
if {$common_pin eq ""} {
  set credit 0.0
  puts "common clock path: none, no credit"
} else {
  lassign [pin_times report_arrival [get_pins $common_pin]] common_early common_late
  set credit [expr {$common_late - $common_early}]
  puts [format "common clock path: to %s, %.3f to %.3f ns, credit %.3f ns" $common_pin $common_early $common_late $credit]
}

# MEASURE
# Each pin's top-side delay is given as the external delay that it makes in the partition's frame, whose zero is
# the mean clock arrival at the partition's registers. The partition clock pin is taken early or late, whichever
# makes the figure worse, less the credit of the trunk. The two clock paths may share more than the trunk, which is
# not credited.
set report [open $::env(REPORT) w]
puts $report "corner,mode,group,instance,pins,timed,shortest_ns,shortest_pin,longest_ns,longest_pin,under_min,over_max"
set pin_report [open [file rootname $::env(REPORT)]_pins.csv w]
puts $pin_report "corner,mode,group,instance,pin,shortest_ns,longest_ns"
set misses {}
foreach {group direction minimum func_maximum shift_maximum patterns} $groups {
  set maximum [expr {$mode eq "shift" ? $shift_maximum : $func_maximum}]
  set group_short {}
  set group_long {}
  foreach instance $instances {
    set pins {}
    foreach pattern $patterns {
      set matched [get_pins -quiet $instance/$pattern]
      if {![llength $matched]} {
        error "group $group: $pattern matches no pin of $instance"
      }
      lappend pins {*}$matched
    }
    set clock [pin_times report_arrival $instance/clk]
    if {![llength $clock]} {
      error "$instance/clk has no clock arrival"
    }
    lassign $clock clock_early clock_late
    set short {}
    set long {}
    set timed 0
    set under 0
    set over 0
    foreach pin $pins {
      if {$direction eq "input"} {
        set times [pin_times report_arrival $pin]
        if {![llength $times]} {
          continue
        }
        lassign $times data_early data_late
        set shortest [expr {$data_early - $clock_late - $partition_mean + $credit}]
        set longest [expr {$data_late - $clock_early - $partition_mean - $credit}]
      } else {
        set times [pin_times report_required $pin]
        if {![llength $times]} {
          continue
        }
        lassign $times hold_required setup_required
        set shortest [expr {$clock_early + $partition_mean - ($hold_required - $hold_uncertainty) + $credit}]
        set longest [expr {$period + $clock_late + $partition_mean - ($setup_required + $setup_uncertainty) - $credit}]
      }
      incr timed
      if {$shortest < $minimum} {
        incr under
      }
      if {$longest > $maximum} {
        incr over
      }
      set name [string range [get_full_name $pin] [string length $instance/] end]
      puts $pin_report [join [list $corner $mode $group $instance $name [format %.3f $shortest] [format %.3f $longest]] ,]
      if {![llength $short] || $shortest < [lindex $short 0]} {
        set short [list $shortest $name]
      }
      if {![llength $long] || $longest > [lindex $long 0]} {
        set long [list $longest $name]
      }
    }
    if {!$timed} {
      error "group $group has no timed pin on $instance ([llength $pins] pins)"
    }
    puts $report [join [list $corner $mode $group $instance [llength $pins] $timed \
      [format %.3f [lindex $short 0]] [lindex $short 1] [format %.3f [lindex $long 0]] [lindex $long 1] $under $over] ,]
    puts [format "%-16s %-8s %-7s %4d pins %4d timed  shortest %7.3f (%s)  longest %7.3f (%s)  %d under, %d over" \
      $group $instance $direction [llength $pins] $timed {*}$short {*}$long $under $over]
    if {![llength $group_short] || [lindex $short 0] < [lindex $group_short 0]} {
      set group_short [list [lindex $short 0] $instance]
    }
    if {![llength $group_long] || [lindex $long 0] > [lindex $group_long 0]} {
      set group_long [list [lindex $long 0] $instance]
    }
  }

  # BUDGET CHECK
  puts [format "%-16s worst of four: shortest %7.3f (%s) against min %.2f, longest %7.3f (%s) against max %.2f" \
    $group {*}$group_short $minimum {*}$group_long $maximum]
  if {[lindex $group_short 0] < $minimum} {
    lappend misses "$group shortest [format %.3f [lindex $group_short 0]] ns under its minimum budget $minimum ns"
  }
  if {[lindex $group_long 0] > $maximum} {
    lappend misses "$group longest [format %.3f [lindex $group_long 0]] ns over its maximum budget $maximum ns"
  }
}
close $report
close $pin_report

# VERDICT
puts "partition mean arrival $partition_mean ns, period $period ns, $corner corner, $mode mode"
foreach miss $misses {
  puts "  miss: $miss"
}
if {[llength $misses]} {
  puts "PORT BUDGETS FAIL $corner $mode: [llength $misses] budgets missed"
  exit 1
}
puts "PORT BUDGETS PASS $corner $mode"
