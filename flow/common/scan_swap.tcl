# SCAN FLOP SWAP
# Every flip-flop becomes its scan twin of the same drive, rebuilt by odb because the stock replacement crashes
# on this kit once a grid exists. The scan enable joins now; the scan data input joins when the chains are
# stitched by location.
set block [ord::get_db_block]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
global_connect
puts "scan flops: [llength $flops] swapped"

# Anything else that stores state cannot be scanned.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    puts "not scanned: [$inst getName] ($master)"
  }
}
