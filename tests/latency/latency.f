rtl/shimla_pkg.sv
rtl/sram_1p_256x64.sv
rtl/sram_2p_256x32.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/bit_sync.sv
rtl/part_cfg.sv
rtl/lane_fetch.sv
rtl/lane_weight.sv
rtl/lane_path.sv
rtl/lane_requests.sv
rtl/lane.sv
rtl/bank_port.sv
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
tests/latency/latency_tb.sv
