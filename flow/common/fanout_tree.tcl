# BALANCED FANOUT TREES
# Repair buffers a net of thousands of loads as long chains of slew buffers (the core reset reached its last
# register through 45 of them). build_fanout_tree takes a driver pin, strips the buffers behind it, and rebuilds the
# net as a tree by recursive bisection of its loads' places: every buffer drives at most max_fanout loads, the
# Liberty limit, and stands at the centre of what it drives. The tree's nets are then kept from repair.

proc tree_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    lassign $item _ px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Items are {object x y}; the result is a list of clusters of at most size items each.
proc tree_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]

  # Halves that are whole multiples of the cluster size leave no cluster half empty.
  set clusters [expr {([llength $items] + $size - 1) / $size}]
  set half [expr {(($clusters + 1) / 2) * $size}]
  return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [tree_split [lrange $sorted $half end] $size]]
}

proc tree_place {inst x y} {
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Repair buffers these nets with buffers and with pairs of inverters.
proc tree_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
    return buffer
  } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
    return inverter
  }
  return ""
}

proc tree_output {inst} {
  return [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
}

# The group that most of a cluster's loads belong to, so that a buffer may stand inside their fence.
proc tree_group {items} {
  set counts [dict create]
  foreach item $items {
    set object [lindex $item 0]
    set inst [expr {[string match "*dbITerm*" $object] ? [$object getInst] : $object}]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      dict incr counts $group
    }
  }
  set best NULL
  set best_count 0
  dict for {group count} $counts {
    if {$count > $best_count} {
      set best $group
      set best_count $count
    }
  }
  return $best
}

# Builds the levels over loads and hangs the top ones on the root net.
proc tree_levels {name loads root max_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set items [lmap iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set master [[$iterm getInst] getMaster]
    list $iterm [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
  }]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set level 0
  set added 0
  while {[llength $items] > $max_fanout} {
    set master [$db findMaster [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]]
    set next {}
    set index 0
    foreach cluster [tree_split $items $max_fanout] {
      set buffer [odb::dbInst_create $block $master "tree_${name}_${level}_$index"]
      set net [odb::dbNet_create $block "tree_${name}_${level}_${index}_net"]
      lassign [tree_centre $cluster] x y
      tree_place $buffer $x $y
      set group [tree_group $cluster]
      if {$group ne "NULL"} {
        $group addInst $buffer
      }
      [$buffer findITerm X] connect $net
      foreach item $cluster {
        [lindex $item 0] connect $net
      }
      $net setDoNotTouch 1
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr added
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $root
  }
  return [list $added $level]
}

proc build_fanout_tree {name root {max_fanout 8}} {
  set block [ord::get_db_block]

  # STRIP BUFFERS AND INVERTERS
  set loads {0 {} 1 {}}
  set buffers {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [tree_kind $inst]
      if {$kind ne "" && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        set out [tree_output $inst]
        if {[$out getNet] ne "NULL"} {
          lappend nets [list [$out getNet] [expr {$parity ^ ($kind eq "inverter")}]]
        }
      } else {
        dict lappend loads $parity $iterm
      }
    }
    if {[llength [$net getBTerms]] && $net ne $root} {
      error "fanout tree $name: a buffered branch reaches a port"
    }
  }
  set total [expr {[llength [dict get $loads 0]] + [llength [dict get $loads 1]]}]
  if {!$total} {
    error "fanout tree $name: no loads found"
  }

  # Instances kept from repair (the clock gates) are freed while their pins move.
  set held {}
  foreach iterm [concat [dict get $loads 0] [dict get $loads 1]] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[tree_output $inst] getNet]
    if {$net ne "NULL" && $net ne $root} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }

  # TREES
  # Loads behind an odd number of inverters take the root through one inverter of their own.
  lassign [tree_levels $name [dict get $loads 0] $root $max_fanout] added levels
  set inverted [dict get $loads 1]
  if {[llength $inverted]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] "tree_${name}_invert"]
    set net [odb::dbNet_create $block "tree_${name}_invert_net"]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    $net setDoNotTouch 1
    set items [lmap iterm $inverted {list $iterm {*}[lrange [[$iterm getInst] getLocation] 0 1]}]
    tree_place $inverter {*}[tree_centre $items]
    lassign [tree_levels ${name}_invert $inverted $net $max_fanout] more _
    incr added [expr {$more + 1}]
  }
  $root setDoNotTouch 1
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts [format "fanout tree %-12s %5d loads (%d inverted), %4d buffers removed, %4d added in %d levels" \
    $name $total [llength $inverted] [llength $buffers] $added $levels]
}

# The net at the root of a load pin: behind any buffers and inverters, the output of the first other cell or the
# net that a port drives.
proc tree_root_of {inst pin_name} {
  set inst_name [$inst getName]
  set iterm [$inst findITerm $pin_name]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "fanout tree: $inst_name/$pin_name is not connected"
    }
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {$driver eq ""} {
      error "fanout tree: the net of $inst_name/$pin_name has no driver"
    }
    set cell [$driver getInst]
    if {[tree_kind $cell] eq "" || [$cell isDoNotTouch]} {
      return $net
    }
    set iterm [$cell findITerm A]
  }
}

# Every root behind the named pin of the registers and clock gates, each with a tree once it has min_loads loads.
# Roots driven by tie cells are left to the tie repair.
proc build_fanout_trees {name pin_name min_loads} {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $roots $net]} {
      dict set roots $net [tree_root_of $inst $pin_name]
    }
  }
  set counts [dict create]
  dict for {net root} $roots {
    dict incr counts $root [llength [$net getITerms]]
  }
  set index 0
  dict for {root count} $counts {
    set driver [lindex [lmap pin [$root getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {$driver ne "" && [regexp {tie} [[[$driver getInst] getMaster] getName]]} continue
    if {$count < $min_loads} continue
    build_fanout_tree $name$index $root
    incr index
  }
  if {!$index} {
    error "fanout tree $name: no root of $pin_name with $min_loads loads"
  }
}
