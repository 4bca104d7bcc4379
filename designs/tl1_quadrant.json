{
  "top": "tl1_quadrant",
  "files": [
    "rtl/quadrant/*.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tl1_tb",
    "files": [
      "rtl/common/*.sv",
      "rtl/addr_tag/*.sv",
      "rtl/top/*.sv",
      "tb/tl1_tb_pkg.sv",
      "tb/tl1_tb_memory.sv",
      "tb/tl1_tb_scoreboard.sv",
      "tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/layout_quads.hex"
    ],
    "instance": "dut.u_quadrant0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tl1_quadrant/config.mk",
    "sdc": [
      "constraints/tl1_quadrant.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
