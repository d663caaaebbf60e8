{
  "top": "ecc_channel",
  "files": [
    "rtl/ecc_pkg.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/ecc_encode_word.sv",
    "rtl/ecc_correct_word.sv",
    "rtl/ecc_encoder.sv",
    "rtl/rmw_path.sv",
    "rtl/channel_ingress.sv",
    "rtl/granule_tracker.sv",
    "rtl/order_tracker.sv",
    "rtl/code_coalescer.sv",
    "rtl/channel_egress.sv",
    "rtl/ecc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "channel_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/channel_memory.sv",
      "tb/channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=errors",
      "+test=reset",
      "+test=scatter"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ecc_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ecc_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partial_granules_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
