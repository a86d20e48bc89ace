{
  "top": "trumpeter_bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_reset_sync.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_sram_256x64.sv",
    "rtl/bpu_sram_256x128.sv",
    "rtl/bpu_way.sv",
    "rtl/bpu_history.sv",
    "rtl/bpu_ras.sv",
    "rtl/bpu_lookup.sv",
    "rtl/bpu_l2_lookup.sv",
    "rtl/bpu_fill.sv",
    "rtl/bpu_update.sv",
    "rtl/bpu_sram_arbiter.sv",
    "rtl/bpu_ftq.sv",
    "rtl/bpu_pf_filter.sv",
    "rtl/bpu_scanner.sv",
    "rtl/bpu_ring_node.sv",
    "rtl/bpu_config_sync.sv",
    "rtl/trumpeter_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trumpeter_bpu_tb",
    "files": [
      "model/bpu_model.sv",
      "tb/bpu_program.sv",
      "tb/trumpeter_bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep",
      "+test=handshake_resets",
      "+test=redirects",
      "+test=fills",
      "+test=prefetch",
      "+test=ring",
      "+test=training",
      "+test=stress",
      "+test=stress +seed=48"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
