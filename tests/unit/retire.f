rtl/shimla_pkg.sv
rtl/clock_gate.sv
rtl/sync_fifo.sv
rtl/skid_buffer.sv
rtl/retire.sv
tests/unit/sg13g2_slgcp_1.sv
tests/unit/retire_tb.sv
