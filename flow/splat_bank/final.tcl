source flow/common/open.tcl
set final [file dirname $::env(OUTPUT)]
file mkdir $final

# LAYOUT AND NETLIST
write_def $final/splat_bank.def
write_verilog -remove_cells {sg13g2_fill_*} $final/splat_bank.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $final/splat_bank_power.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
write_db $::env(OUTPUT)

# PARASITICS
extract_for_timing $final/splat_bank.spef
report_stage 8_final
