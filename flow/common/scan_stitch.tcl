# SCAN CHAINS BY LOCATION
# The scan flops are ordered as a snake over bands of rows, south to north, and cut into as many chains of
# equal length as there are scan_in ports. Every chain holds registers of one clock. A synchronizer's first
# stage never ends a chain, because its value is not settled at capture.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {20 * 3.78 * $units}]
set first_stage_pattern {*sync*stages*0*}

# Clock root of a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set input [$cell findITerm $pin]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row_band [expr {int($y / $band)}]
  set key [expr {$row_band % 2 ? -$x : $x}]
  lappend flops [list $row_band $key $inst]
  dict incr roots [clock_root [$inst findITerm CLK]]
}
if {[dict size $roots] != 1} {
  error "scan chains: registers on [dict size $roots] clock roots ([dict keys $roots]); each needs chains of its own"
}
set order [lmap flop [lsort -integer -index 0 [lsort -real -index 1 $flops]] { lindex $flop 2 }]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set length [expr {int(ceil([llength $order] / double($chain_count)))}]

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

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $first_stage_pattern [[lindex $members end] getName]]} {
      break
    }
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  # Scan input port to the first register.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }

  # Last register to the scan output port, which the RTL ties low.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lmap iterm [$tie_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  # Every port that switches gets a buffer of its own.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm X] connect $port_net
  $scan_out connect $port_net
  puts "scan chain $chain: [llength $members] registers, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
