{
  "top": "emb_slice",
  "files": [
    "build/eco2/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emb_slice_tb",
    "files": [
      "build/eco2/src/tb/emb_pkg.sv",
      "build/eco2/src/tb/emb_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=hits",
      "+test=workload",
      "+test=replay",
      "+test=evict",
      "+test=hazards",
      "+test=flush",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets",
      "+test=backpressure",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
