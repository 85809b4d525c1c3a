{
  "top": "vred",
  "files": [
    "rtl/vred_clock_gate.sv",
    "rtl/vred_fpadd.sv",
    "rtl/vred_tile.sv",
    "rtl/vred_sync.sv",
    "rtl/vred_rst_sync.sv",
    "rtl/vred_sram_128x64.sv",
    "rtl/vred_intake_pick.sv",
    "rtl/vred_intake.sv",
    "rtl/vred_seed.sv",
    "rtl/vred_sched_ready.sv",
    "rtl/vred_sched_tree.sv",
    "rtl/vred_sched.sv",
    "rtl/vred_feed.sv",
    "rtl/vred_result.sv",
    "rtl/vred_apb.sv",
    "rtl/vred_ldpass.sv",
    "rtl/vred.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vred_tb",
    "files": [
      "tb/fakeregfile_128x64.sv",
      "tb/vred_tb_monitor.sv",
      "tb/vred_tb_passthrough.sv",
      "tb/vred_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=special,near_lanes",
      "+test=workload",
      "+test=tree_long,tree_over,tree_deep",
      "+test=tree_short,tree_store",
      "+test=lone",
      "+test=backpressure,done_drain",
      "+test=seed",
      "+test=reset_core,reset_edge,reset_glimpse",
      "+test=reset_apb",
      "+test=apb,scan_run",
      "+test=park_seed,starve,seed_claim",
      "+test=misuse +monitors=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reduce.c",
  "macros": [
    "fakeregfile_128x64",
    "vred_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vred.func.sdc"
    ]
  },
  "goal": {
    "figure": "ordered_beats_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
