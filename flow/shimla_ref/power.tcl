source flow/common/open.tcl
set_thread_count 6

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The top's cells hang on Metal1 rails under TopMetal1 straps in the spine and channel. TopMetal2 straps cross
# the whole die, carry the supply pins and stay at or under 5 um wide with over 5 um between them, so the kit's
# TM2.bR spacing rule never applies.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -spacing 21.2 -pitch 50.4 -offset 20.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition presents its grid as TopMetal1 pins, which the straps above join by vias alone.
define_pdn_grid -name partitions -macro -cells splat_bank -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# TM2.bR
# Measured here on the grid as built: TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside
# them for over 50 um.
proc tm2_faults {lines} {
  set wide_limit [ord::microns_to_dbu 5.0]
  set run_limit [ord::microns_to_dbu 50.0]
  set faults 0
  foreach a $lines {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $lines {
      lassign $b bx0 by0 bx1 by1
      if {$a eq $b} continue
      set wide [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0)) > $wide_limit}]
      if {!$wide} continue
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      if {($run_x > $run_limit && $gap_y >= 0 && $gap_y < $wide_limit) || ($run_y > $run_limit && $gap_x >= 0 && $gap_x < $wide_limit)} {
        incr faults
      }
    }
  }
  return $faults
}

set lines {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set faults [tm2_faults $lines]
puts "TM2.bR: [llength $lines] TopMetal2 supply lines, $faults pairs closer than 5 um"

# A planted pair must be caught, or the measure proves nothing: a 10 um strap 3 um from a 4 um one over 200 um.
set planted [lmap value {0 0 10 200 13 0 17 200} {ord::microns_to_dbu $value}]
set caught [tm2_faults [list [lrange $planted 0 3] [lrange $planted 4 7]]]
puts "TM2.bR: planted pair, $caught pairs found"
if {$faults || !$caught} {
  error "TopMetal2 lines break TM2.bR, or the measure missed the planted pair"
}

run_hook power
write_db $::env(OUTPUT)
