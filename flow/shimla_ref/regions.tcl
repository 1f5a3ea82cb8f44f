# FENCE
# One exclusive region a group: its cells stay inside the box and all others stay out, in global placement as in
# legalization. An inclusive region keeps others out only at legalization, which then moves them far.
proc fence {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-10s %5d cells  %7.1f %7.1f %7.1f %7.1f" $name [llength $insts] {*}$box]
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Brackets in a pattern stand for themselves, and the database keeps them escaped in names.
proc matching {pattern} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Grows a group by the logic that serves it alone: cells whose every load is in the group, and cells whose
# every input comes from the group or from a broadcast net (such as the age reference, reset or scan enable).
proc own_logic {insts rounds} {
  set broadcast 64
  set group [dict create]
  foreach inst $insts {
    dict set group [$inst getName] 1
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set found {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $group [$cell getName]] || [[$cell getMaster] isBlock]} continue
          if {[$cell findITerm CLK] ne "NULL"} continue
          set inputs_ok 1
          set loads_ok 1
          foreach pin [$cell getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin isSpecial]} continue
            if {[$pin isInputSignal]} {
              set driver [lindex [lmap d [$pin_net getITerms] { expr {[$d isOutputSignal] ? $d : [continue]} }] 0]
              if {[llength [$pin_net getITerms]] <= $broadcast && ($driver eq "" || ![dict exists $group [[$driver getInst] getName]])} {
                set inputs_ok 0
              }
            } elseif {[$pin isOutputSignal]} {
              if {[llength [$pin_net getBTerms]]} {
                set loads_ok 0
              }
              foreach load [$pin_net getITerms] {
                if {[$load isInputSignal] && ![dict exists $group [[$load getInst] getName]]} {
                  set loads_ok 0
                }
              }
            }
          }
          if {$inputs_ok || $loads_ok} {
            dict set group [$cell getName] 1
            lappend found $cell
          }
        }
      }
    }
    if {![llength $found]} break
    lappend insts {*}$found
  }
  return $insts
}

# SPINE
set block [ord::get_db_block]
set west [[$block findInst u_part0] getBBox]
set east [[$block findInst u_part2] getBBox]
set north [[$block findInst u_part1] getBBox]
set spine_x0 [ord::dbu_to_microns [$west xMax]]
set spine_x1 [ord::dbu_to_microns [$east xMin]]
set channel_y0 [ord::dbu_to_microns [$west yMax]]
set channel_y1 [ord::dbu_to_microns [$north yMin]]
set centre_x [expr {($spine_x0 + $spine_x1) / 2}]
set centre_y [expr {($channel_y0 + $channel_y1) / 2}]

# CENTRE
# Arbiters, output registers, retire and dot input stand across the whole spine at the die centre, where the
# channel meets it and the partitions' bank pins face it.
set region_density 0.7
set spine_width [expr {$spine_x1 - $spine_x0}]
set insts [concat [matching {u_xbar.g_port[*}] [matching {u_xbar.age_reference*}] [matching {u_xbar.update_phase*}] \
  [matching {u_retire.*}] [matching {u_dot_in.*}]]
set height [expr {[cells_area $insts] / ($region_density * $spine_width)}]
set centre_y0 [expr {$centre_y - $height / 2}]
set centre_y1 [expr {$centre_y + $height / 2}]
fence centre [list $spine_x0 $centre_y0 $spine_x1 $centre_y1] $insts

# CROSSBAR SLOTS
# Each slot stands in the spine beside its request path's pins, on its partition's side. A slot's box reaches
# half-way to its neighbours' pins along the edge, and all of one side's boxes share the width that the fullest
# of them needs. A box holds the slot's registers with the muxes and compares that serve them alone.
set slot_boxes {}
foreach lane {0 1 2 3} {
  set partition [$block findInst u_part$lane]
  set slots {}
  foreach path {0 1 2 3 4 5 6 7} {
    set slot [expr {$lane * 8 + $path}]
    set pin_y {}
    foreach iterm [$partition getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^req_(valid|ready|port|addr|data|tag|line)\[(\d+)\]$} $pin -> field bit]} continue
      set width [dict get {valid 1 ready 1 port 4 addr 8 data 32 tag 7 line 2} $field]
      if {$bit / $width != $path} continue
      set box [$iterm getBBox]
      lappend pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set insts [own_logic [matching "u_xbar.g_slot\[$slot\].u_slot.*"] 3]
    if {![llength $insts] || ![llength $pin_y]} {
      error "slot $slot: [llength $insts] cells, [llength $pin_y] pins"
    }
    set low [tcl::mathfunc::min {*}$pin_y]
    set high [tcl::mathfunc::max {*}$pin_y]
    lappend slots [list [expr {($low + $high) / 2}] $low $high $slot $insts]
  }
  set slots [lsort -real -index 0 $slots]
  set bounds {}
  for {set i 0} {$i < [llength $slots]} {incr i} {
    lassign [lindex $slots $i] middle low high
    set below [expr {$i > 0 ? ([lindex $slots $i-1 2] + $low) / 2 : $low - 10}]
    set above [expr {$i < [llength $slots] - 1 ? ($high + [lindex $slots $i+1 1]) / 2 : $high + 10}]
    if {$middle > $centre_y} {
      set below [expr {max($below, $centre_y1)}]
    } else {
      set above [expr {min($above, $centre_y0)}]
    }
    lappend bounds [list $below $above]
  }
  set column 0.0
  foreach slot $slots bound $bounds {
    lassign $bound y0 y1
    set column [expr {max($column, [cells_area [lindex $slot 4]] / ($region_density * ($y1 - $y0)))}]
  }
  foreach slot $slots bound $bounds {
    lassign $bound y0 y1
    if {$lane == 0 || $lane == 1} {
      lappend slot_boxes [list slot[lindex $slot 3] [list $spine_x0 $y0 [expr {$spine_x0 + $column}] $y1] [lindex $slot 4]]
    } else {
      lappend slot_boxes [list slot[lindex $slot 3] [list [expr {$spine_x1 - $column}] $y0 $spine_x1 $y1] [lindex $slot 4]]
    }
  }
}
foreach slot [lsort -dictionary -index 0 $slot_boxes] {
  fence {*}$slot
}

# APB
# The APB slave and its reset synchronizer stand at the spine's south end, beside the APB pins.
set insts [concat [matching {u_apb_slave.*}] [matching {u_apb_reset.*}]]
set height [expr {max(20.0, [cells_area $insts] / ($region_density * $spine_width))}]
set y0 [ord::dbu_to_microns [$west yMin]]
fence apb [list $spine_x0 $y0 $spine_x1 [expr {$y0 + $height}]] $insts

# CHANNEL
# The channel between north and south partitions carries only the stream wires and their buffers.
set channel_boxes [list \
  [list [ord::dbu_to_microns [$west xMin]] $channel_y0 $spine_x0 $channel_y1] \
  [list $spine_x1 $channel_y0 [ord::dbu_to_microns [$east xMax]] $channel_y1]]
foreach box $channel_boxes {
  create_blockage -region $box -soft
}
