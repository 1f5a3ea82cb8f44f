rtl/shimla_pkg.sv
rtl/clock_gate.sv
rtl/sync_fifo.sv
rtl/dot_in.sv
tests/unit/sg13g2_slgcp_1.sv
tests/unit/dot_in_tb.sv
