{
  "top": "ipe",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/ipe_fence_map.v",
    "rtl/ipe_arbiter.v",
    "rtl/ipe_bank_pipe.v",
    "rtl/ipe_request.v",
    "rtl/ipe_context.v",
    "rtl/ipe_residency.v",
    "rtl/ipe_refill.v",
    "rtl/ipe_runs.v",
    "rtl/ipe_result.v",
    "rtl/ipe_ring.v",
    "rtl/ipe_cdc.v",
    "rtl/ipe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "ipe_tb",
    "files": [
      "tb/ipe_ref_pkg.sv",
      "tb/ipe_axi_slave.sv",
      "tb/ipe_axi_checker.sv",
      "tb/ipe_ring_driver.sv",
      "tb/ipe_scoreboard.sv",
      "tb/ipe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=refill",
      "+test=axi_errors",
      "+test=backpressure",
      "+test=apply",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_random",
      "+test=step_trace",
      "+test=miss_race",
      "+test=random",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ipe_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_lookup",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
