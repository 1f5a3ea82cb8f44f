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
# A cell that an earlier group took stays with it.
set claimed [dict create]
proc own_logic {insts rounds} {
  set broadcast 64
  set group [dict create]
  foreach inst $insts {
    dict set group [$inst getName] 1
    dict set ::claimed [$inst getName] 1
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set found {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $::claimed [$cell getName]] || [[$cell getMaster] isBlock]} continue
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
            dict set ::claimed [$cell getName] 1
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

# GROUPS
# The slots take their own logic first, so that each keeps the head select of its entries; each slice of the
# output stage then takes the select cells behind its registers.
set region_density 0.7
set slice_density 0.35
set free_density 0.35
set slot_groups {}
for {set slot 0} {$slot < 32} {incr slot} {
  lappend slot_groups [own_logic [matching "u_xbar.g_slot\[$slot\].u_slot.*"] 3]
}

# CROSSBAR SLICES
# The output stage is cut by data byte: slice k holds the registers of data bits 8k to 8k+7 of all 16 bank ports,
# so that each slot's data byte k runs to slice k alone. The address slice holds the bank addresses, valid and
# clear bits. Only the registers are fenced, in a thin band across the spine; their selects are left free and
# follow them into the rows that the layout keeps on both sides of the band, because a fence packs the selects'
# pins too closely to route.
set slice_fields {}
foreach byte {0 1 address 2 3} {
  if {$byte eq "address"} {
    lappend slice_fields address [concat [matching {u_xbar.g_port[*].u_output.bank_addr*}] \
      [matching {u_xbar.g_port[*].u_output.bank_valid*}] [matching {u_xbar.g_port[*].u_output.bank_clear*}]]
  } else {
    set registers {}
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend registers {*}[matching "u_xbar.g_port\[*\].u_output.bank_data\[$bit\]*"]
    }
    lappend slice_fields data$byte $registers
  }
}
set slice_groups {}
foreach {name registers} $slice_fields {
  set selects [lrange [own_logic $registers 12] [llength $registers] end]
  lappend slice_groups $name $registers [cells_area $selects]
}

# CENTRE
# The arbiters' pointers and the age reference stand in a fence across the channel. The arbiters' decode and
# grant logic serves every slice and slot, so it belongs to no group: it stands in free rows on both sides of
# that fence, which the layout below keeps for half of the free logic, between the channel and the slices.
set centre_cells [concat [matching {u_xbar.g_port[*].u_arbiter.*}] [matching {u_xbar.age_reference*}] \
  [matching {u_xbar.update_phase*}]]
foreach inst $centre_cells {
  dict set claimed [$inst getName] 1
}

# RETIRE AND DOT INPUT
# Retire stands in the spine's middle just north of the crossbar, and the dot input just south of it, between
# the slot columns.
set retire_cells [own_logic [matching {u_retire.*}] 4]
set dot_cells [own_logic [matching {u_dot_in.*}] 4]

set free_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $claimed [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend free_cells $inst
  }
}
set free_area [cells_area $free_cells]
puts [format "free logic: %d cells, %.0f um2" [llength $free_cells] $free_area]

# APB
# The APB slave and its reset synchronizer stand at the spine's south end, beside the APB pins.
set spine_width [expr {$spine_x1 - $spine_x0}]
set insts [own_logic [concat [matching {u_apb_slave.*}] [matching {u_apb_reset.*}]] 2]
set apb_height [expr {max(20.0, [cells_area $insts] / ($region_density * $spine_width))}]
set y0 [ord::dbu_to_microns [$west yMin]]
fence apb [list $spine_x0 $y0 $spine_x1 [expr {$y0 + $apb_height}]] $insts

# SPINE LAYOUT
# From the channel outwards: the centre fence, free rows for half of the free logic, then the register bands of
# slices 0, 1 and the address slice to the north and 2 and 3 to the south, each in the middle of the free rows
# that its selects need, then the slots beside their pins out to the spine's ends. Retire and dot input take
# the middle of the spine just beyond the slices.
set free_share [expr {0.5 * $free_area / ($free_density * $spine_width) / 2}]
set height [expr {max(4 * 3.78, [cells_area $centre_cells] / ($region_density * $spine_width))}]
set centre_y0 [expr {$centre_y - $height / 2}]
set centre_y1 [expr {$centre_y + $height / 2}]
fence centre [list $spine_x0 $centre_y0 $spine_x1 $centre_y1] $centre_cells
set north_y [expr {$centre_y1 + $free_share}]
set south_y [expr {$centre_y0 - $free_share}]
foreach {name registers select_area} $slice_groups {
  set band [expr {max(4 * 3.78, [cells_area $registers] / (0.5 * $spine_width))}]
  set rows [expr {$select_area / ($slice_density * $spine_width)}]
  if {$name in {data0 data1 address}} {
    set y0 [expr {$north_y + $rows / 2}]
    fence $name [list $spine_x0 $y0 $spine_x1 [expr {$y0 + $band}]] $registers
    set north_y [expr {$y0 + $band + $rows / 2}]
  } else {
    set y1 [expr {$south_y - $rows / 2}]
    fence $name [list $spine_x0 [expr {$y1 - $band}] $spine_x1 $y1] $registers
    set south_y [expr {$y1 - $band - $rows / 2}]
  }
}
set centre_y0 $south_y
set centre_y1 $north_y

# CROSSBAR SLOTS
# Each slot stands in the spine beside its request path's pins, on its partition's side. The slots of one
# partition share the spine from the crossbar's centre to the spine's end in equal boxes, in the order of their
# pins along the edge, and all of one side's boxes share the width that the fullest of them needs.
set spine_y0 [expr {[ord::dbu_to_microns [$west yMin]] + $apb_height}]
set spine_y1 [ord::dbu_to_microns [$north yMax]]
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
    set insts [lindex $slot_groups $slot]
    if {![llength $insts] || ![llength $pin_y]} {
      error "slot $slot: [llength $insts] cells, [llength $pin_y] pins"
    }
    set low [tcl::mathfunc::min {*}$pin_y]
    set high [tcl::mathfunc::max {*}$pin_y]
    lappend slots [list [expr {($low + $high) / 2}] $low $high $slot $insts]
  }
  set slots [lsort -real -index 0 $slots]
  if {[lindex $slots 0 0] > $centre_y} {
    set low $centre_y1
    set high $spine_y1
  } else {
    set low $spine_y0
    set high $centre_y0
  }
  set step [expr {($high - $low) / [llength $slots]}]
  set bounds {}
  for {set i 0} {$i < [llength $slots]} {incr i} {
    lappend bounds [list [expr {$low + $i * $step}] [expr {$low + ($i + 1) * $step}]]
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
set middle_x0 $spine_x0
set middle_x1 $spine_x1
foreach slot $slot_boxes {
  lassign [lindex $slot 1] x0 y0 x1 y1
  if {$x0 == $spine_x0} {
    set middle_x0 [expr {max($middle_x0, $x1)}]
  } else {
    set middle_x1 [expr {min($middle_x1, $x0)}]
  }
}
set middle_width [expr {$middle_x1 - $middle_x0}]
set height [expr {[cells_area $retire_cells] / ($slice_density * $middle_width)}]
fence retire [list $middle_x0 $centre_y1 $middle_x1 [expr {$centre_y1 + $height}]] $retire_cells
set height [expr {[cells_area $dot_cells] / ($slice_density * $middle_width)}]
fence dot_in [list $middle_x0 [expr {$centre_y0 - $height}] $middle_x1 $centre_y0] $dot_cells

# CHANNEL
# The channel between north and south partitions carries only the stream wires and their buffers.
set channel_boxes [list \
  [list [ord::dbu_to_microns [$west xMin]] $channel_y0 $spine_x0 $channel_y1] \
  [list $spine_x1 $channel_y0 [ord::dbu_to_microns [$east xMax]] $channel_y1]]
foreach box $channel_boxes {
  create_blockage -region $box -soft
}
