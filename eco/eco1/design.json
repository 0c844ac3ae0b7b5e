{
  "top": "baldachin",
  "files": [
    "build/eco1/src/rtl/mpia_sync.sv",
    "build/eco1/src/rtl/mpia_reset_sync.sv",
    "build/eco1/src/rtl/mpia_clock_gate.sv",
    "build/eco1/src/rtl/mpia_sram_sp.sv",
    "build/eco1/src/rtl/mpia_sram_tp.sv",
    "build/eco1/src/rtl/mpia_cdc_fifo.sv",
    "build/eco1/src/rtl/mpia_input.sv",
    "build/eco1/src/rtl/mpia_line_store.sv",
    "build/eco1/src/rtl/mpia_scorer.sv",
    "build/eco1/src/rtl/mpia_acs.sv",
    "build/eco1/src/rtl/mpia_output.sv",
    "build/eco1/src/rtl/baldachin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "clk_fe",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpia_tb",
    "files": [
      "build/eco1/src/tb/mpia_model.sv",
      "build/eco1/src/tb/mpia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=markers",
      "+test=drops",
      "+test=stall",
      "+test=scrub",
      "+test=early",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/mpia_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/baldachin/setup.tcl",
    "sdc": [
      "constraints/baldachin.sdc"
    ]
  },
  "goal": {
    "figure": "bench_echoes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
