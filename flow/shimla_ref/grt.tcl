source flow/common/open.tcl
set_thread_count 6

# ROUTING LAYERS
# Signals route up to TopMetal1. Metal2 and Metal3 keep a little more room for the pins' access; the spine's
# width is judged from the overflow that this leaves.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# PIN ACCESS
# Metal4 pins on neighbouring tracks of the south edge took their wires down to Metal3 inside the pins and left
# Metal3 spacing errors there. A Metal3 blockage over the pins' strip sends their wires up first.
set block [ord::get_db_block]
set south_edge [lmap bterm [$block getBTerms] {
  set box [$bterm getBBox]
  expr {[$box yMin] == [[$block getDieArea] yMin] ? $box : [continue]}
}]
set pin_strip_x0 [tcl::mathfunc::min {*}[lmap box $south_edge {$box xMin}]]
set pin_strip_x1 [tcl::mathfunc::max {*}[lmap box $south_edge {$box xMax}]]
set pin_strip_y1 [expr {[[$block getDieArea] yMin] + [ord::microns_to_dbu 1.2]}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal3] \
  [expr {$pin_strip_x0 - [ord::microns_to_dbu 2]}] [[$block getDieArea] yMin] \
  [expr {$pin_strip_x1 + [ord::microns_to_dbu 2]}] $pin_strip_y1
puts "pin access: Metal3 blockage over [llength $south_edge] south pins"

# PARTITION INPUT DIODES
# The partition's abstract carries no gate area on its pins, so the router's antenna repair never sees the gates
# that a long top wire reaches inside it. Each input of each partition gets a diode beside its pin, but for the
# leaves of the scan enable tree, which are short and already carry eight loads.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getITerms]] < 2} continue
    set diode [odb::dbInst_create $block $diode_master "diode_[$inst getName]_$diodes"]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no pin shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "partition input diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
set reports $::env(REPORTS_DIR)
global_route -allow_congestion -verbose -congestion_report_file $reports/7_grt_congestion.rpt
estimate_parasitics -global_routing

# PORT BUDGETS ON THE GLOBAL ROUTE
# The budgets were read before any wire existed in this session, and they take the register nearest the mean clock
# arrival, so they are read again and the wires estimated again for the loads that they set.
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_stage 7_grt_before_repair
source flow/shimla_ref/report_paths.tcl

# REPAIR
global_route -start_incremental
repair_design
source flow/shimla_ref/neighbour_budgets.tcl
repair_timing -setup -setup_margin 0.1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_grt_congestion_repaired.rpt
run_hook grt

# ANTENNAS
repair_antennas -ratio_margin 30
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage 7_grt
source flow/shimla_ref/report_paths.tcl

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
