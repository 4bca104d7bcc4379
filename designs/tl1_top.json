{
  "top": "tl1_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/addr_tag/*.sv",
    "rtl/quadrant/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tl1_tb",
    "files": [
      "tb/tl1_tb_pkg.sv",
      "tb/tl1_tb_memory.sv",
      "tb/tl1_tb_scoreboard.sv",
      "tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/layout_quads.hex"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=layout",
      "+test=misses",
      "+test=stalls",
      "+test=resets",
      "+test=reset_apb",
      "+test=gating",
      "+test=invalidate",
      "+test=apb",
      "+test=miss_cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tl1_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "tl1_addr_tag",
    "tl1_quadrant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tl1_top/config.mk",
    "sdc": [
      "constraints/tl1_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
