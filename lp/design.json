{
  "top": "trumpeter_bpu",
  "files": [
    "build/lp/src/rtl/bpu_pkg.sv",
    "build/lp/src/rtl/bpu_sync.sv",
    "build/lp/src/rtl/bpu_reset_sync.sv",
    "build/lp/src/rtl/bpu_clock_gate.sv",
    "build/lp/src/rtl/bpu_macro_clock_gate.sv",
    "build/lp/src/rtl/bpu_sram_256x64.sv",
    "build/lp/src/rtl/bpu_sram_256x128.sv",
    "build/lp/src/rtl/bpu_way.sv",
    "build/lp/src/rtl/bpu_history.sv",
    "build/lp/src/rtl/bpu_ras.sv",
    "build/lp/src/rtl/bpu_lookup.sv",
    "build/lp/src/rtl/bpu_l2_lookup.sv",
    "build/lp/src/rtl/bpu_fill.sv",
    "build/lp/src/rtl/bpu_update.sv",
    "build/lp/src/rtl/bpu_sram_arbiter.sv",
    "build/lp/src/rtl/bpu_ftq.sv",
    "build/lp/src/rtl/bpu_pf_filter.sv",
    "build/lp/src/rtl/bpu_scanner.sv",
    "build/lp/src/rtl/bpu_ring_node.sv",
    "build/lp/src/rtl/bpu_config_sync.sv",
    "build/lp/src/rtl/trumpeter_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/lp/src/model/bpu_model.sv",
      "build/lp/src/tb/bpu_program.sv",
      "build/lp/src/tb/trumpeter_bpu_tb.sv"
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
  "model": "build/lp/src/model/bpu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/1ghz/func.sdc"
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
