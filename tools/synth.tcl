set threads 6
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# LIBRARIES
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_slgcp_1 sg13g2_dlygate* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
# Hardened partitions stay instances, timed by their views where those exist.
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach name $::env(BLACKBOXES) {
    lappend boxes -blackbox $name
  }
}
read_rtl -top $::env(DESIGN_NAME) {*}$boxes {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The instantiated clock gates stay as written, enabled or not.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# BUILD
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage > $::env(REPORTS_DIR)/synth_cells.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
write_netlist $::env(NETLIST)
