{
  "top": "wge",
  "files": [
    "rtl/wge_sync.sv",
    "rtl/wge_clock_gate.sv",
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
    "rtl/wge_lane.sv",
    "rtl/wge_regs.sv",
    "rtl/wge_config.sv",
    "rtl/wge_sensor_ctrl.sv",
    "rtl/wge_operand_port.sv",
    "rtl/wge_compressor.sv",
    "rtl/wge_drain_fifo.sv",
    "rtl/wge_drain.sv",
    "rtl/wge_foot.sv",
    "rtl/wge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "rp_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wge_tb",
    "files": [
      "views/wge_sensor_pkg.sv",
      "tb/wge_capture_check.sv",
      "tb/wge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=backpressure +seed=7",
      "+test=shapes",
      "+test=hazards",
      "+test=numerics",
      "+test=regport",
      "+test=sensor",
      "+test=reset +seed=3",
      "+test=reset_cycles +seed=5",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wge_model.py",
  "macros": [
    "wge_lane",
    "wge_sensor",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wge/config.mk",
    "sdc": [
      "sdc/wge_func.sdc"
    ]
  },
  "goal": {
    "figure": "token_cycles_at_4_products",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
