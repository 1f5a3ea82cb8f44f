rtl/shimla_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/bit_sync.sv
rtl/apb_slave.sv
rtl/core_regs.sv
tests/unit/apb_tb.sv
tests/unit/sg13g2_slgcp_1.sv
