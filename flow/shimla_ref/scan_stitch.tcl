# SCAN CHAINS BY LOCATION
# Chain 8 holds the APB domain. Chains 2N and 2N+1 first pass partition N's own two chains, which the RTL joins
# to their ports, and then the core registers in the spine quadrant beside that partition, as a snake over bands
# of rows. A synchronizer's first stage never ends a chain, because its value is not settled at capture.
set block [ord::get_db_block]
set band [ord::microns_to_dbu [expr {10 * 3.78}]]
set first_stage_pattern {*stages\[0\]*}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {CLK A} {
          if {[[$candidate getInst] findITerm $pin] ne "NULL"} {
            set next [[[$candidate getInst] findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Output net of a register, made if the register only drives through its other output.
proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Threads members from a start net to a scan output port, whose former driver keeps only its other loads.
proc stitch {block chain start members} {
  for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $::first_stage_pattern [string map {\\ ""} [[lindex $members end] getName]]]} {
      break
    }
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  set net $start
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  # A net that keeps the port's name would read as a second driver of the port in the written netlist.
  if {$old ne "NULL" && [$old getName] eq [$scan_out getName] && [$block findNet "scan_chain_link_$chain"] eq "NULL"} {
    $old rename "scan_chain_link_$chain"
  }
  if {$old ne "NULL" && $old ne $start && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $members] top registers"
}

# REGISTERS BY DOMAIN AND QUADRANT
set centre_x [expr {([[[$block findInst u_part0] getBBox] xMax] + [[[$block findInst u_part2] getBBox] xMin]) / 2}]
set centre_y [expr {([[[$block findInst u_part0] getBBox] yMax] + [[[$block findInst u_part1] getBBox] yMin]) / 2}]
set apb {}
set quadrants [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set row_band [expr {int($y / $band)}]
  set entry [list $row_band [expr {$row_band % 2 ? -$x : $x}] $inst]
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq "pclk"} {
    lappend apb $entry
  } elseif {$port eq "clk"} {
    set lane [expr {($x < $centre_x ? 0 : 2) + ($y < $centre_y ? 0 : 1)}]
    dict lappend quadrants $lane $entry
  } else {
    error "scan chains: [$inst getName] is clocked from '$port'"
  }
}
proc snake {entries} {
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] { lindex $entry 2 }
}

# CORE CHAINS
foreach lane {0 1 2 3} {
  set order [snake [dict get $quadrants $lane]]
  set half [expr {([llength $order] + 1) / 2}]
  foreach part {0 1} {
    set chain [expr {2 * $lane + $part}]
    set start [[[$block findInst u_part$lane] findITerm "scan_out\[$part\]"] getNet]
    set members [lrange $order [expr {$part * $half}] [expr {($part + 1) * $half - 1}]]
    stitch $block $chain $start $members
  }
}

# APB CHAIN
set scan_in [$block findBTerm "scan_in\[8\]"]
set start [$scan_in getNet]
if {$start eq "NULL"} {
  set start [odb::dbNet_create $block "scan_in\[8\]"]
  $scan_in connect $start
}
stitch $block 8 $start [snake $apb]
