read_db $::env(INPUT)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
# The plan's floorplan: start at 62% utilization, at most 75% once scan, buffers and repairs are in; every
# signal pin on the east edge in Metal3 and every supply pin on TopMetal1; macros in one column against the
# west edge in R0 or MX; 6 um free of cells at a macro's pin edge and 3 um elsewhere; two scan chains of
# equal length, each on one clock; signals on Metal1 to Metal5.
set start_utilization 0.62
set placed_utilization_limit 0.75
set pin_keepout 6.0
set keepout 3.0
set chain_count 2
set top_signal_layer Metal5

proc microns {value} {
  expr {$value / double($::units)}
}

# UTILIZATION
proc check_utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set share [expr {$used / ([$core dx] * double([$core dy]))}]
  puts [format "utilization %.1f%%" [expr {100 * $share}]]
  if {$share < $::start_utilization - 0.01 || $share > $::placed_utilization_limit} {
    return [list [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $share}] \
      [expr {100 * $::start_utilization}] [expr {100 * $::placed_utilization_limit}]]]
  }
  return {}
}

# MACROS
proc macros {block} {
  lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }
}

proc check_macros {block} {
  set failures {}
  set core [$block getCoreArea]
  foreach inst [macros $block] {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend failures "macro [$inst getName] in [$inst getOrient], not R0 or MX"
    }
    if {[$box xMin] != [$core xMin]} {
      lappend failures "macro [$inst getName] not against the west edge"
    }
  }
  if {[llength [macros $block]] != 7} {
    lappend failures "[llength [macros $block]] macros, not 7"
  }
  return $failures
}

# KEEP-OUTS
# A macro's signal pins lie on its south edge in R0 and on its north edge in MX.
proc check_keepouts {block} {
  set failures {}
  set wide [expr {round($::pin_keepout * $::units)}]
  set narrow [expr {round($::keepout * $::units)}]
  set zones {}
  foreach inst [macros $block] {
    set box [$inst getBBox]
    set south [expr {[$inst getOrient] eq "R0" ? $wide : $narrow}]
    set north [expr {[$inst getOrient] eq "MX" ? $wide : $narrow}]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $narrow}] [expr {[$box yMin] - $south}] \
      [expr {[$box xMax] + $narrow}] [expr {[$box yMax] + $north}]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend failures "cell [$inst getName] inside the keep-out of $name"
      }
    }
  }
  return [lrange $failures 0 19]
}

# PINS
proc check_pins {block} {
  set failures {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          if {$layer ne "TopMetal1"} {
            lappend failures "supply pin $name on $layer"
          }
        } elseif {$layer ne "Metal3" || [$box xMax] != [$die xMax]} {
          lappend failures "pin $name not on the east edge in Metal3"
        }
      }
    }
  }
  return $failures
}

# Pin groups from the inner corner (north) down the edge.
proc check_pin_order {block} {
  set order {bank_ ret_ req_ dot_ cfg_ lane_}
  set heights {}
  foreach prefix $order {
    set ys {}
    foreach bterm [$block getBTerms] {
      if {[string first $prefix [$bterm getName]] == 0} {
        lassign [$bterm getFirstPinLocation] found x y
        lappend ys $y
      }
    }
    lappend heights [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  }
  set failures {}
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[lindex $heights $i] >= [lindex $heights $i-1]} {
      lappend failures "pins [lindex $order $i]* not south of [lindex $order $i-1]*"
    }
  }
  return $failures
}

# SCAN CHAINS
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set cell [$candidate getInst]
        foreach pin {CLK A} {
          if {[$cell findITerm $pin] ne "NULL"} {
            set input [$cell findITerm $pin]
            break
          }
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The register whose scan input a net feeds, past buffers, inverter pairs and delay cells that repairs add. The
# search goes 16 cells deep, since a scan input that taps a functional net can sit ten buffers down its tree (the
# partition of part_full11).
proc passes_through {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc next_scan_register {net} {
  set queue [list $net]
  for {set step 0} {$step < 16 && [llength $queue]} {incr step} {
    set next {}
    foreach candidate $queue {
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
          return [$iterm getInst]
        }
      }
      foreach iterm [$candidate getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [passes_through $cell]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
  return ""
}

proc check_chains {block} {
  set failures {}
  set lengths {}
  set chained 0
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set roots {}
    while {$net ne "NULL"} {
      set inst [next_scan_register $net]
      if {$inst eq "" || [llength $members] > 100000} {
        break
      }
      lappend members $inst
      dict incr roots [clock_root [$inst findITerm CLK]]
      set net [[$inst findITerm Q] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$out_net eq "NULL" || ![reaches_port $out_net [lindex $members end]]} {
      lappend failures "chain $chain does not end at scan_out\[$chain\]"
    }
    if {[llength $members] == 0} {
      lappend failures "chain $chain holds no register"
    } elseif {[dict size $roots] != 1} {
      lappend failures "chain $chain mixes clocks: [dict keys $roots]"
    }
    if {[llength $members] && [string match {*sync*stages*0*} [[lindex $members end] getName]]} {
      lappend failures "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths [llength $members]
    incr chained [llength $members]
  }
  set scan_registers [llength [lmap inst [$block getInsts] { expr {[$inst findITerm SCD] ne "NULL" ? 1 : [continue]} }]]
  puts "scan chains: lengths $lengths, $chained of $scan_registers scan registers"
  if {[llength $lengths] != $::chain_count} {
    lappend failures "[llength $lengths] chains, not $::chain_count"
  }
  if {$chained != $scan_registers} {
    lappend failures "$chained of $scan_registers scan registers on chains"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend failures "chain lengths $lengths are not balanced"
  }
  return $failures
}

# The last register may reach its port through port buffers.
proc reaches_port {net inst} {
  if {$inst eq ""} {
    return 0
  }
  set queue [list [[$inst findITerm Q] getNet]]
  for {set step 0} {$step < 16 && [llength $queue]} {incr step} {
    set next {}
    foreach candidate $queue {
      if {$candidate eq $net} {
        return 1
      }
      foreach iterm [$candidate getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [passes_through $cell]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
  return 0
}

# ROUTING LAYERS
# The flow's layer settings, and any signal wire that the database already holds.
proc check_layers {block} {
  set failures {}
  foreach script [glob flow/splat_bank/*.tcl] {
    set text [read [set file [open $script]]]
    close $file
    foreach {all low high} [regexp -all -inline -- {set_routing_layers -signal (\w+)-(\w+)} $text] {
      if {$high ne $::top_signal_layer} {
        lappend failures "$script routes signals up to $high"
      }
    }
    foreach {all high} [regexp -all -inline -- {-top_routing_layer (\w+)} $text] {
      if {$high ne $::top_signal_layer} {
        lappend failures "$script routes in detail up to $high"
      }
    }
  }
  set top_level [[[ord::get_db_tech] findLayer $::top_signal_layer] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [odb::dbWire_getShapes [$net getWire]] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend failures "net [$net getName] routed on [$layer getName]"
        break
      }
    }
  }
  return [lrange $failures 0 19]
}

proc check_all {block} {
  set failures {}
  foreach check {check_utilization check_macros check_keepouts check_pins check_pin_order check_chains check_layers} {
    set found [$check $block]
    puts [format "%-18s %s" $check [expr {[llength $found] ? "FAIL" : "pass"}]]
    foreach failure $found {
      puts "  $failure"
    }
    lappend failures {*}$found
  }
  return $failures
}

# THE PLACED DESIGN
set failures [check_all $block]

# A WRONG COPY
# One pin moved to the north edge and one macro turned to R180 must each be caught, or the checks prove nothing.
set pin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 200}] [expr {[$die xMax] / 2 + 200}] [$die yMax]
set moved [check_pins $block]
set macro [lindex [macros $block] 0]
$macro setPlacementStatus PLACED
$macro setOrient R180
set turned [check_macros $block]
puts "wrong copy: [llength $moved] pin and [llength $turned] macro failures found"
if {![llength $moved] || ![llength $turned]} {
  lappend failures "the checks missed a pin on the wrong edge or a macro in R180"
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
