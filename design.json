{
  "top": "afc_top",
  "files": [
    "rtl/afc_pkg.sv",
    "rtl/afc_sync.sv",
    "rtl/afc_clock_gate.sv",
    "rtl/afc_sram_256x64.sv",
    "rtl/afc_sram_256x128.sv",
    "rtl/afc_sram_64x28.sv",
    "rtl/afc_slice_sincos.sv",
    "rtl/afc_slice_phase.sv",
    "rtl/afc_lane_context.sv",
    "rtl/afc_lane.sv",
    "rtl/afc_slice_roll.sv",
    "rtl/afc_slice.sv",
    "rtl/afc_loop_fifo.sv",
    "rtl/afc_loop_recip.sv",
    "rtl/afc_loop.sv",
    "rtl/afc_reset_sync.sv",
    "rtl/afc_ring_node.sv",
    "rtl/afc_config.sv",
    "rtl/afc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "afc_tb",
    "files": [
      "tb/afc_tb_pkg.sv",
      "tb/afc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=pilots",
      "+test=restart",
      "+test=rollover",
      "+test=fewpaths",
      "+test=core_reset +next=roll_queue",
      "+test=ring_reset +next=roll_order",
      "+test=both_resets",
      "+test=overrun",
      "+test=registers",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/afc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "afc_slice",
    "afc_loop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/afc_top/config.mk",
    "sdc": [
      "constraints/afc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chips_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
