rtl/shimla_pkg.sv
rtl/clock_gate.sv
rtl/sram_2p_256x32.sv
rtl/bank_port.sv
tests/unit/sg13g2_slgcp_1.sv
tests/unit/bank_port_tb.sv
