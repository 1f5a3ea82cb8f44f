source flow/common/open.tcl
set_thread_count 6
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SYNTHESIS BUFFERS
# Synthesis buffers the long nets before any cell has a place. Those trees go, so that the regions follow the
# logic itself and repair buffers the nets on real distances.
remove_buffers
source flow/shimla_ref/regions.tcl

# The clock gates stay as the RTL instantiates them.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch $clock_gates

# PLAIN CHANNEL
# Legalization can push logic out of the crowded centre into the channel rows beside the spine. The stream
# buffers stay where they are, and a blockage over the channel sends the rest back into the spine.
proc clear_channel {block boxes} {
  set held {}
  set blockages {}
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    lappend blockages [create_blockage -region $box]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# FIRST PLACEMENT
# A quick placement that only orders the scan chains.
global_placement -skip_io -density 0.6
source flow/shimla_ref/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density 0.6
run_hook place

# RESET AND SCAN ENABLE TREES
# The core reset and scan enable each reach about 6,600 registers across the spine; a tree of their own keeps
# the recovery and shift paths to a few levels.
source flow/common/fanout_tree.tcl
build_fanout_trees reset RESET_B 200
build_fanout_trees scan_enable SCE 200

# The scan enable tree hangs on the port itself, so a buffer at the pin drives its top buffers across the die.
# Without it the port's wire reached gates alone over 1.9 mm and broke the antenna rule on TopMetal1.
set scan_port [$block findBTerm scan_en]
set scan_root [$scan_port getNet]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_enable_port_buffer]
set scan_tree [odb::dbNet_create $block scan_enable_port]
$scan_root setDoNotTouch 0
foreach iterm [$scan_root getITerms] {
  $iterm disconnect
  $iterm connect $scan_tree
}
[$scan_buffer findITerm A] connect $scan_root
[$scan_buffer findITerm X] connect $scan_tree
$scan_root setDoNotTouch 1
$scan_tree setDoNotTouch 1
set scan_pin [$scan_port getBBox]
$scan_buffer setLocation [$scan_pin xMin] [expr {[$scan_pin yMax] + 10000}]
$scan_buffer setPlacementStatus PLACED
global_connect

# REPAIR
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
detailed_placement
clear_channel $block $channel_boxes

# Timing is repaired on legal places, so that legalization moves only the cells that the repair adds or sizes.
# A second round of both repairs mends the slew and load of the buffers that the first timing repair adds.
# The constraints set no slew limit, so the second design repair takes 0.5 ns in this session alone. Without it,
# small drivers stayed on long nets, such as the reset tree's root (1.04 ns of slew) and the slots' words into the
# output stage. The last timing repair then works on every end that misses, not on the worst one alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
set_max_transition 0.5 [current_design]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
improve_placement
clear_channel $block $channel_boxes

check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 5_place
source flow/shimla_ref/report_paths.tcl

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
