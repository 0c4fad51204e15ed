{
  "top": "aff_quad",
  "files": ["build/b0/rtl/common/*.sv", "build/b0/rtl/quad/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "aff_quad_tb",
    "files": ["build/b0/tb/aff_quad_tb.sv"],
    "inc": [],
    "data": ["build/b0/tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/b0/tests/cases",
      "+test=single_bank +cases=build/b0/tests/cases",
      "+test=flicker +cases=build/b0/tests/cases",
      "+test=ageing +cases=build/b0/tests/cases",
      "+test=hazards +cases=build/b0/tests/cases",
      "+test=routing +cases=build/b0/tests/cases",
      "+test=config +cases=build/b0/tests/cases",
      "+test=backpressure +cases=build/b0/tests/cases",
      "+test=reset +cases=build/b0/tests/cases",
      "+test=random_reset +cases=build/b0/tests/cases",
      "+test=directed +cases=build/b0/tests/cases",
      "+test=second_match +cases=build/b0/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b0/model/aff_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/aff_quad/config.mk", "sdc": ["constraints/aff_quad.func.sdc"]},
  "goal": {"figure": "bench_events_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
