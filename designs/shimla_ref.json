{
  "top": "shimla_ref",
  "files": [
    "rtl/shimla_pkg.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/part_cfg.sv",
    "rtl/lane_fetch.sv",
    "rtl/lane_weight.sv",
    "rtl/lane_path.sv",
    "rtl/lane_requests.sv",
    "rtl/lane.sv",
    "rtl/bank_port.sv",
    "rtl/splat_bank.sv",
    "rtl/sync_fifo.sv",
    "rtl/skid_buffer.sv",
    "rtl/dot_in.sv",
    "rtl/xbar_slot.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar_output.sv",
    "rtl/xbar.sv",
    "rtl/retire.sv",
    "rtl/apb_slave.sv",
    "rtl/core_regs.sv",
    "rtl/shimla_ref.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shimla_ref_tb",
    "files": [
      "tb/shimla_ref_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zero_misdirection",
      "+test=sparse_extreme",
      "+test=tables",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/render.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "splat_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/shimla_ref.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dots_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
