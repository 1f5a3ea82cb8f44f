read_db $::env(TOP_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)

# NET NAMES
# A net that carries a port's name without being that port's net would be read back as the port's net, so it
# takes another name before the netlist and the parasitics are written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && $port ne "" && [$port getNet] ne $net} {
    $net rename "[string map {[ _ ] _} [$net getName]]inner"
  }
}

# NETLIST
write_verilog -remove_cells {sg13g2_fill_*} $::env(TOP_NETLIST)

# PARASITICS
# A routed top is extracted. Until then its wires are estimated, from the global routes where the stage has them.
switch $::env(TOP_WIRES) {
  extraction {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(TOP_SPEF)
  }
  global_routing {
    estimate_parasitics -global_routing -spef_file $::env(TOP_SPEF)
  }
  placement {
    estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
  }
}
