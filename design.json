{
  "top": "bpu",
  "files": [
    "rtl/bpu_sram.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_sync.sv",
    "rtl/refill_stage.sv",
    "rtl/bpu_ring.sv",
    "rtl/bpu_history.sv",
    "rtl/bpu_update.sv",
    "rtl/bpu_lookup.sv",
    "rtl/bpu_front.sv",
    "rtl/bpu.sv"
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
    "top": "bpu_tb",
    "files": [
      "tb/bpu_model_pkg.sv",
      "tb/bpu_traffic_pkg.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=redirect_latency",
      "+test=ordering",
      "+test=collision",
      "+test=bypass",
      "+test=update_trace",
      "+test=shared_code",
      "+test=ring",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bpu_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpu/config.tcl",
    "sdc": [
      "sdc/bpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prediction_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Branch Predictor with TBHBP Based on Simultaneous Multithreaded Processors (Li and Guan), section 3"
    ]
  }
}
