rtl/shimla_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/bit_sync.sv
rtl/splat_bank.sv
rtl/sync_fifo.sv
rtl/skid_buffer.sv
rtl/dot_in.sv
rtl/xbar_slot.sv
rtl/xbar_arbiter.sv
rtl/xbar_output.sv
rtl/xbar.sv
rtl/retire.sv
rtl/apb_slave.sv
rtl/core_regs.sv
rtl/shimla_ref.sv
