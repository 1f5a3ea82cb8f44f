# The top joins the partition's grid only where its TopMetal2 straps cross the partition's TopMetal1 straps, so
# the drop is judged from those crossings and not from the whole length of every strap. This script writes them
# as the [power] table of the sign-off configuration, which takes it in by copy.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# TOP STRAPS
# The top's TopMetal2 straps repeat every 50.4 um. In u_part0 (R0, the partition's own orientation) their centres
# lie 20.0 um (VSS) and 45.2 um (VDD) above the partition's origin, plus whole pitches. The other placements see
# the same pitch at another phase.
set pitch 50.4
set first [dict create VSS 20.0 VDD 45.2]
set height [expr {[[$block getDieArea] yMax] / double($units)}]

# CROSSINGS
set out [open $::env(OUTPUT) w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
  set rows {}
  set count 0
  for {set y [dict get $first $net]} {$y < $height} {set y [expr {$y + $pitch}]} {
    set row {}
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap x bottom top
      if {$y >= $bottom && $y <= $top} {
        lappend row [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
    if {[llength $row] > 0} {
      lappend rows [join $row ", "]
      incr count [llength $row]
    }
  }
  puts "$net: [llength $straps] TopMetal1 straps, $count feed points"
  puts $out "sources.$net = \[\n  [join $rows ",\n  "],\n\]"
}
close $out
