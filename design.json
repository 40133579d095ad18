{
  "top": "greenshank_pau",
  "files": [
    "rtl/pau_pkg.sv",
    "rtl/pau_sync.sv",
    "rtl/pau_reset_sync.sv",
    "rtl/pau_clock_gate.sv",
    "rtl/pau_skid.sv",
    "rtl/pau_fifo.sv",
    "rtl/pau_round_robin.sv",
    "rtl/pau_sram_256x34.sv",
    "rtl/pau_sram_256x64.sv",
    "rtl/pau_sram_128x64.sv",
    "rtl/pau_sram_64x64.sv",
    "rtl/pau_slot_map.sv",
    "rtl/pau_ingress.sv",
    "rtl/pau_staging.sv",
    "rtl/pau_lane_fifo.sv",
    "rtl/pau_lane_way.sv",
    "rtl/pau_lane_overflow.sv",
    "rtl/pau_lane_order.sv",
    "rtl/pau_lane_tables.sv",
    "rtl/pau_lane_lookup.sv",
    "rtl/pau_lane_response.sv",
    "rtl/pau_lane_line_engine.sv",
    "rtl/pau_lane_sweep.sv",
    "rtl/pau_lane.sv",
    "rtl/pau_egress.sv",
    "rtl/pau_response.sv",
    "rtl/pau_completion.sv",
    "rtl/pau_cfg_port.sv",
    "rtl/pau_core_regs.sv",
    "rtl/pau_ts_ctrl.sv",
    "rtl/greenshank_pau.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_ts",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ts_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "greenshank_pau_tb",
    "files": [
      "tb/pau_tb_pkg.sv",
      "tb/pau_tb_memory.sv",
      "tb/greenshank_pau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=duplicates",
      "+test=fullsets",
      "+test=errors",
      "+test=registers",
      "+test=sensor",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_ts",
      "+test=enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pau_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}