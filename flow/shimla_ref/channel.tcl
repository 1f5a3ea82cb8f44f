set_thread_count 6
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def -continue_on_errors $::env(DEF)
set block [ord::get_db_block]

# PARTITIONS
# Found by their master, so the check holds whatever the instances are called.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "splat_bank"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
proc microns {value} {
  ord::dbu_to_microns $value
}

# GAPS BETWEEN PARTITIONS
# Partitions that face each other across x bound the spine; those that face each other across y bound a plain
# channel, which may be at most 40 um wide.
set channel_limit 40.0
set faults 0
set spines {}
foreach a $partitions {
  foreach b $partitions {
    if {[$a getName] >= [$b getName]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
    set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
    if {$overlap_x > 0 && $gap_y >= 0} {
      set verdict [expr {[microns $gap_y] <= $channel_limit ? "ok" : "TOO WIDE"}]
      if {$verdict ne "ok"} {
        incr faults
      }
      puts [format "channel %s to %s: %.2f um over %.2f um, limit %.1f um, %s" [$a getName] [$b getName] \
        [microns $gap_y] [microns $overlap_x] $channel_limit $verdict]
      lappend channels [list [expr {max([$box_a xMin], [$box_b xMin])}] [expr {min([$box_a yMax], [$box_b yMax])}] \
        [expr {min([$box_a xMax], [$box_b xMax])}] [expr {max([$box_a yMin], [$box_b yMin])}]]
    } elseif {$overlap_y > 0 && $gap_x >= 0} {
      puts [format "spine %s to %s: %.2f um wide over %.2f um" [$a getName] [$b getName] [microns $gap_x] [microns $overlap_y]]
      lappend spines [list [expr {min([$box_a xMax], [$box_b xMax])}] [expr {max([$box_a yMin], [$box_b yMin])}] \
        [expr {max([$box_a xMin], [$box_b xMin])}] [expr {min([$box_a yMax], [$box_b yMax])}]]
    }
  }
}
if {![info exists channels] || [llength $spines] != 2} {
  error "partitions do not stand in four quadrants around a spine"
}

# PLAIN CHANNEL CONTENTS
# Only the stream wires' buffers and inverters may stand in a channel beside the spine.
set logic 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      if {![regexp {^sg13g2_(buf|inv|fill|decap|tie|antenna)} $master]} {
        incr logic
        puts "  in a plain channel: [$inst getName] ($master)"
      }
    }
  }
}
puts "plain channels: $logic logic cells"
if {$logic} {
  incr faults
}

# SPINE CONTENTS
# The spine carries logic along its whole length: every 100 um stretch holds cells.
set stretch [ord::microns_to_dbu 100.0]
foreach box $spines {
  lassign $box x0 y0 x1 y1
  for {set y $y0} {$y < $y1} {incr y $stretch} {
    set area 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      lassign [$inst getLocation] cell_x cell_y
      if {$cell_x >= $x0 && $cell_x < $x1 && $cell_y >= $y && $cell_y < $y + $stretch} {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      }
    }
    set share [expr {$area / (double($x1 - $x0) * min($stretch, $y1 - $y))}]
    if {$share < 0.05} {
      puts [format "spine stretch at y %.0f um: %.1f %% cells, a plain strip" [microns $y] [expr {100 * $share}]]
      incr faults
    }
  }
}

if {$faults} {
  error "channel check: $faults faults"
}
puts "channel check: pass"
