read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

# TARGETS
# The plan's pin edges and layers for each group of signal pins, and each partition's quadrant and orientation,
# which turn its pin edge to the spine.
set pin_groups {
  west  {Metal3 Metal5} {dot_*}
  east  {Metal3 Metal5} {ref_*}
  south {Metal2 Metal4} {clk rst_n pclk presetn apb_* scan_en test_mode scan_in* scan_out*}
}
set partition_places {
  u_part0 {south west R0}
  u_part1 {north west MX}
  u_part2 {south east MY}
  u_part3 {north east R180}
}

# PINS
proc pin_group {name} {
  foreach {edge layers patterns} $::pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $edge $layers]
      }
    }
  }
  return {}
}

proc on_edge {box edge die} {
  switch $edge {
    west {expr {[$box xMin] == [$die xMin]}}
    east {expr {[$box xMax] == [$die xMax]}}
    south {expr {[$box yMin] == [$die yMin]}}
    north {expr {[$box yMax] == [$die yMax]}}
  }
}

proc check_pins {block} {
  set failures {}
  set counts {west 0 east 0 south 0}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set group [pin_group $name]
    if {![llength $group]} {
      lappend failures "pin $name belongs to no pin group"
      continue
    }
    lassign $group edge layers
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          lappend failures "pin $name on $layer, not on [join $layers { or }]"
        }
        if {![on_edge $box $edge $die]} {
          lappend failures "pin $name not on the $edge edge"
        }
      }
    }
    if {!$shapes} {
      lappend failures "pin $name has no shape"
    }
    dict incr counts $edge
  }
  puts "signal pins: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south"
  return $failures
}

# PARTITIONS
# Found by their master, so that a renamed or added instance is caught as well.
proc check_partitions {block} {
  set failures {}
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "splat_bank"} {
      continue
    }
    set name [$inst getName]
    lappend found $name
    if {![dict exists $::partition_places $name]} {
      lappend failures "partition $name is not in the plan"
      continue
    }
    lassign [dict get $::partition_places $name] row column orientation
    set box [$inst getBBox]
    set actual_row [expr {[$box yMax] <= $middle_y ? "south" : ([$box yMin] >= $middle_y ? "north" : "across")}]
    set actual_column [expr {[$box xMax] <= $middle_x ? "west" : ([$box xMin] >= $middle_x ? "east" : "across")}]
    puts "partition $name: $actual_row $actual_column, [$inst getOrient]"
    if {$actual_row ne $row || $actual_column ne $column} {
      lappend failures "partition $name stands $actual_row $actual_column, not $row $column"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend failures "partition $name in [$inst getOrient], not $orientation"
    }
  }
  foreach name [dict keys $::partition_places] {
    if {$name ni $found} {
      lappend failures "partition $name is missing"
    }
  }
  return $failures
}

proc check_all {block} {
  set failures {}
  foreach check {check_pins check_partitions} {
    set found [$check $block]
    puts [format "%-18s %s" $check [expr {[llength $found] ? "FAIL" : "pass"}]]
    foreach failure [lrange $found 0 19] {
      puts "  $failure"
    }
    lappend failures {*}$found
  }
  return $failures
}

# THE PLACED DESIGN
set failures [check_all $block]

# A WRONG COPY
# One dot stream pin moved to the east edge and u_part1 turned to R0 must each be caught, or the checks prove
# nothing.
set bterm [lindex [lmap term [$block getBTerms] { expr {[string match dot_* [$term getName]] ? $term : [continue]} }] 0]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
set y [$box yMin]
set height [$box dy]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
set moved [check_pins $block]
set partition [$block findInst u_part1]
$partition setPlacementStatus PLACED
$partition setOrient R0
set turned [check_partitions $block]
puts "wrong copy: [llength $moved] pin and [llength $turned] partition failures found"
if {![llength $moved] || ![llength $turned]} {
  lappend failures "the checks missed a dot pin on the east edge or u_part1 in R0"
}

if {[llength $failures]} {
  puts "TOP FLOORPLAN CHECK FAILED: [llength $failures] failures"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
