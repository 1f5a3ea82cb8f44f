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
  if {[wire_scale slow] != 1.0} {
    kit_cut_resistance
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] [corner_spef $spef [$corner name]]
  }
}

# WIRE CORNERS
# Sign-off reads wire capacitance 12% higher at the slow corner and 12% lower at the fast one. With WIRE_CORNERS
# set, estimates and extracted wires follow it: a copy of the SPEF a corner with its capacitance unit scaled.
proc wire_scale {corner} {
  if {![info exists ::env(WIRE_CORNERS)] || !$::env(WIRE_CORNERS)} {
    return 1.0
  }
  return [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
}

proc corner_spef {spef corner {folder ""}} {
  set scale [wire_scale $corner]
  if {$scale == 1.0} {
    return $spef
  }
  if {$folder eq ""} {
    set folder [file dirname $spef]
  }
  set copy [file join $folder [file rootname [file tail $spef]]_$corner.spef]
  set in [open $spef]
  set out [open $copy w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    error "$spef has no C_UNIT line to scale"
  }
  return $copy
}

# The kit's resistance of one cut, in ohms. The platform's technology LEF and RC settings give a tenth of it for
# Via1 to Via4, which made long nets across the spine read about 1 ns faster than in sign-off.
set ::kit_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc kit_cut_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::kit_cuts {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
      error "no cut layer $layer in the technology"
    }
    $found setResistance $ohms
  }
}

proc wire_corners {} {
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $rc] "\n"]
  close $rc
  foreach corner {slow fast} {
    set scale [wire_scale $corner]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
        set_wire_rc -corner $corner $kind -resistance $r -capacitance [expr {$c * $scale}]
      }
    }
    dict for {layer ohms} $::kit_cuts {
      if {$layer ne "Cont"} {
        set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
}
