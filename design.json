{
  "top": "height_engine",
  "files": [
    "rtl/height_engine_pkg.sv",
    "rtl/backtrack_unit.sv",
    "rtl/candidate_sorter.sv",
    "rtl/candidate_store.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sync.sv",
    "rtl/crossing_divider.sv",
    "rtl/derivative_filter.sv",
    "rtl/group_tracker.sv",
    "rtl/height_engine.sv",
    "rtl/height_history.sv",
    "rtl/output_stream.sv",
    "rtl/path_cost_unit.sv",
    "rtl/peak_unit.sv",
    "rtl/pixel_input.sv",
    "rtl/position_divider.sv",
    "rtl/register_ring.sv",
    "rtl/reset_sync.sv",
    "rtl/row_smoother.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/sync_cell.sv",
    "rtl/topk_list.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "height_engine_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/height_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_pixel_odd",
      "+test=reset_pixel_even",
      "+test=reset_ring",
      "+test=crossing",
      "+test=malformed",
      "+test=backpressure",
      "+test=commits",
      "+test=corners",
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/height_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
