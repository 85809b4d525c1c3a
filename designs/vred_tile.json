{
  "top": "vred_tile",
  "files": [
    "rtl/vred_clock_gate.sv",
    "rtl/vred_fpadd.sv",
    "rtl/vred_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vred_tb",
    "instance": "dut.u_tile0",
    "files": [
      "build/g800/rtl/vred_sync.sv",
      "build/g800/rtl/vred_rst_sync.sv",
      "build/g800/rtl/vred_sram_128x64.sv",
      "build/g800/rtl/vred_intake_pick.sv",
      "build/g800/rtl/vred_intake.sv",
      "build/g800/rtl/vred_seed.sv",
      "build/g800/rtl/vred_sched_ready.sv",
      "build/g800/rtl/vred_sched_tree.sv",
      "build/g800/rtl/vred_sched.sv",
      "build/g800/rtl/vred_feed.sv",
      "build/g800/rtl/vred_result.sv",
      "build/g800/rtl/vred_apb.sv",
      "build/g800/rtl/vred_ldpass.sv",
      "build/g800/rtl/vred.sv",
      "build/g800/tb/fakeregfile_128x64.sv",
      "build/g800/tb/vred_tb_monitor.sv",
      "build/g800/tb/vred_tb_passthrough.sv",
      "build/g800/tb/vred_tb.sv"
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
      "+test=reset_apb,apb_close,reset_enable",
      "+test=apb,version,scan_run",
      "+test=park_seed,starve,seed_claim",
      "+test=misuse +monitors=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reduce.c",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/vred_tile.func.sdc"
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
