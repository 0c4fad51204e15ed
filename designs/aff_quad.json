{
  "top": "aff_quad",
  "files": ["rtl/common/*.sv", "rtl/quad/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "aff_quad_tb",
    "files": ["tb/aff_quad_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=single_bank", "+test=flicker", "+test=ageing", "+test=hazards", "+test=routing", "+test=config", "+test=backpressure", "+test=reset", "+test=random_reset", "+test=directed"]
  },
  "spec": "doc/specification.rst",
  "model": "model/aff_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/aff_quad/config.mk", "sdc": ["constraints/aff_quad.func.sdc"]},
  "goal": {"figure": "bench_events_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
