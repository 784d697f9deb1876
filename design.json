{
  "top": "sat_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "clk_axi",
      "period_ns": 2.1334,
      "target_ns": 2.1334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sat_tb",
    "files": [
      "tb/sat_ref_model.sv",
      "tb/sat_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeram_256x128",
    "sat_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": []
  },
  "goal": {
    "figure": "packets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
