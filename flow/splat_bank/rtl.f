rtl/shimla_pkg.sv
rtl/sram_1p_256x64.sv
rtl/sram_2p_256x32.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/bit_sync.sv
rtl/splat_bank.sv
