{
  "top": "rpu_top",
  "files": [
    "rtl/rpu_pkg.sv",
    "rtl/rpu_clock_gate.sv",
    "rtl/rpu_sync.sv",
    "rtl/rpu_sram_256x32.sv",
    "rtl/rpu_sram_256x64.sv",
    "rtl/rpu_multiplier.sv",
    "rtl/rpu_recip.sv",
    "rtl/rpu_depth_in.sv",
    "rtl/rpu_grid_store.sv",
    "rtl/rpu_vertex.sv",
    "rtl/rpu_setup.sv",
    "rtl/rpu_sequencer.sv",
    "rtl/rpu_plane_fanout.sv",
    "rtl/rpu_readout.sv",
    "rtl/rpu_texel_in.sv",
    "rtl/rpu_texel_store.sv",
    "rtl/rpu_blend.sv",
    "rtl/rpu_pixel_out.sv",
    "rtl/rpu_ring_node.sv",
    "rtl/rpu_config.sv",
    "rtl/rpu_config_sync.sv",
    "rtl/rpu_lane_eval.sv",
    "rtl/rpu_lane_store.sv",
    "rtl/rpu_lane_read.sv",
    "rtl/rpu_lane.sv",
    "rtl/rpu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rpu_tb",
    "files": [
      "tb/rpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/small",
      "tests/cases/two_frames",
      "tests/cases/edges",
      "tests/cases/window_reuse",
      "tests/cases/cfg_a",
      "tests/cases/cfg_b",
      "tests/cases/overlap"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=ready_offsets",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_hold,ring_core_reset_hold",
      "+test=uncommitted_reset",
      "+test=edges",
      "+test=window_reuse",
      "+test=frame_end,frame_tail_window_late",
      "+test=grid_burst",
      "+test=backpressure +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rpu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "rpu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rpu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kilocycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
