{
  "top": "bf_lane",
  "files": [
    "rtl/bf_lane_trig.sv",
    "rtl/bf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bf_lane_tb",
    "files": [
      "tb/bf_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=lane"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/simcoe_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bf_lane/config.mk",
    "sdc": [
      "flow/bf_lane/bf_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}