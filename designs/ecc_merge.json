{
  "top": "ecc_merge",
  "files": [
    "rtl/ecc_pkg.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/ecc_encode_word.sv",
    "rtl/ecc_correct_word.sv",
    "rtl/ecc_encoder.sv",
    "rtl/rmw_path.sv",
    "rtl/channel_ingress.sv",
    "rtl/granule_tracker.sv",
    "rtl/order_tracker.sv",
    "rtl/code_coalescer.sv",
    "rtl/channel_egress.sv",
    "rtl/ecc_channel.sv",
    "rtl/noc_ingress.sv",
    "rtl/distributor.sv",
    "rtl/transport_register.sv",
    "rtl/response_path.sv",
    "rtl/reg_port.sv",
    "rtl/error_counters.sv",
    "rtl/power_sequencer.sv",
    "rtl/iso_clamp.sv",
    "rtl/branch_control.sv",
    "rtl/ecc_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merge_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/channel_memory.sv",
      "tb/merge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=throughput",
      "+test=conflict",
      "+test=park",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ecc_ref.py",
  "macros": [
    "ecc_channel",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ecc_merge.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_write_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
