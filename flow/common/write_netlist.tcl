read_db $::env(INPUT)
write_verilog -remove_cells {sg13g2_fill_*} $::env(NETLIST)
