{
  "top": "sat_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sat_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/sat_ref_model.sv",
      "tb/sat_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=addresses",
      "+test=teardown",
      "+test=exhaustion",
      "+test=duplicate_init",
      "+test=long_packets",
      "+test=malformed",
      "+test=axi",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/sat_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": []
  },
  "goal": {
    "figure": "slice_chunks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
