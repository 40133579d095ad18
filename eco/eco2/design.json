{
  "top": "greenshank_pau",
  "files": [
    "build/eco2/src/rtl/pau_pkg.sv",
    "build/eco2/src/rtl/pau_sync.sv",
    "build/eco2/src/rtl/pau_reset_sync.sv",
    "build/eco2/src/rtl/pau_clock_gate.sv",
    "build/eco2/src/rtl/pau_skid.sv",
    "build/eco2/src/rtl/pau_fifo.sv",
    "build/eco2/src/rtl/pau_round_robin.sv",
    "build/eco2/src/rtl/pau_sram_256x34.sv",
    "build/eco2/src/rtl/pau_sram_256x64.sv",
    "build/eco2/src/rtl/pau_sram_128x64.sv",
    "build/eco2/src/rtl/pau_sram_64x64.sv",
    "build/eco2/src/rtl/pau_slot_map.sv",
    "build/eco2/src/rtl/pau_ingress.sv",
    "build/eco2/src/rtl/pau_staging.sv",
    "build/eco2/src/rtl/pau_lane_fifo.sv",
    "build/eco2/src/rtl/pau_lane_way.sv",
    "build/eco2/src/rtl/pau_lane_overflow.sv",
    "build/eco2/src/rtl/pau_lane_order.sv",
    "build/eco2/src/rtl/pau_lane_tables.sv",
    "build/eco2/src/rtl/pau_lane_lookup.sv",
    "build/eco2/src/rtl/pau_lane_response.sv",
    "build/eco2/src/rtl/pau_lane_line_engine.sv",
    "build/eco2/src/rtl/pau_lane_sweep.sv",
    "build/eco2/src/rtl/pau_lane.sv",
    "build/eco2/src/rtl/pau_egress.sv",
    "build/eco2/src/rtl/pau_response.sv",
    "build/eco2/src/rtl/pau_completion.sv",
    "build/eco2/src/rtl/pau_cfg_port.sv",
    "build/eco2/src/rtl/pau_core_regs.sv",
    "build/eco2/src/rtl/pau_ts_ctrl.sv",
    "build/eco2/src/rtl/greenshank_pau.sv"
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
      "build/eco2/src/tb/pau_tb_pkg.sv",
      "build/eco2/src/tb/pau_tb_memory.sv",
      "build/eco2/src/tb/greenshank_pau_tb.sv"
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
