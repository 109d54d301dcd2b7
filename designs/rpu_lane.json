{
  "top": "rpu_lane",
  "files": ["rtl/rpu_pkg.sv", "rtl/rpu_clock_gate.sv", "rtl/rpu_lane_eval.sv", "rtl/rpu_lane_store.sv", "rtl/rpu_lane_read.sv", "rtl/rpu_lane.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rpu_lane_tb",
    "files": ["tb/rpu_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane_random", "tests/cases/lane_edges"],
    "seconds": 20,
    "plusargs": [
      "+case=lane_random +row=0",
      "+case=lane_random +row=15 +stall=1",
      "+case=lane_random +row=6",
      "+case=lane_edges +row=7",
      "+case=lane_edges +row=13 +stall=1",
      "+case=lane_edges +row=2",
      "+test=reset +row=9",
      "+test=reset +row=4 +stall=1 +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rpu_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
