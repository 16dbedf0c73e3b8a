{
  "top": "wge_lane",
  "files": [
    "rtl/wge_bank_ram.sv",
    "rtl/wge_stream_ram.sv",
    "rtl/wge_lane_stream_buffer.sv",
    "rtl/wge_lane_grd_parser.sv",
    "rtl/wge_lane_act_loader.sv",
    "rtl/wge_lane_act_counter.sv",
    "rtl/wge_lane_matcher.sv",
    "rtl/wge_lane_multiplier.sv",
    "rtl/wge_lane_crossbar.sv",
    "rtl/wge_lane_adder.sv",
    "rtl/wge_lane_drain.sv",
    "rtl/wge_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wge_lane_tb",
    "files": [
      "tb/wge_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=numerics",
      "+test=backpressure +seed=5",
      "+test=reset",
      "+test=shapes",
      "+test=reset_random +seed=3 +verilator+rand+reset+2",
      "+test=reset_random +seed=8 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wge_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wge_lane/config.mk",
    "sdc": [
      "sdc/wge_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_token",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
