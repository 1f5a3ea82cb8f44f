source flow/common/open.tcl
set_thread_count 6
set final [file dirname $::env(OUTPUT)]
file mkdir $final

# LAYOUT AND NETLIST
write_def $final/shimla_ref.def
write_verilog -remove_cells {sg13g2_fill_*} $final/shimla_ref.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $final/shimla_ref_power.v
write_db $::env(OUTPUT)

# PARASITICS
extract_for_timing $final/shimla_ref.spef
read_sdc $::env(SDC_FILE)
foreach corner [sta::corners] {
  read_spef -corner [$corner name] [corner_spef $final/shimla_ref.spef [$corner name]]
}
report_stage 9_final
source flow/shimla_ref/report_paths.tcl
