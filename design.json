{
  "top": "haboob",
  "files": [
    "rtl/haboob_pkg.sv",
    "rtl/haboob_reset_sync.sv",
    "rtl/haboob_sync.sv",
    "rtl/haboob_clock_gate.sv",
    "rtl/haboob_key_queue.sv",
    "rtl/haboob_value_ram.sv",
    "rtl/haboob_ingress.sv",
    "rtl/haboob_reorder.sv",
    "rtl/haboob_head_staging.sv",
    "rtl/haboob_select.sv",
    "rtl/haboob_value_read.sv",
    "rtl/haboob_combine_lane.sv",
    "rtl/haboob_egress.sv",
    "rtl/haboob_credit.sv",
    "rtl/haboob_regs.sv",
    "rtl/haboob_ring_node.sv",
    "rtl/haboob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "haboob_tb",
    "files": [
      "tb/haboob_bench_pkg.sv",
      "tb/haboob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=distinct",
      "+test=backpressure",
      "+test=terminators",
      "+test=config",
      "+test=fp",
      "+test=errors",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/haboob_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/haboob_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
