{
  "top": "aff_top",
  "files": ["build/b0/rtl/common/*.sv", "build/b0/rtl/quad/*.sv", "build/b0/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_aclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "aff_top_tb",
    "files": ["build/b0/tb/aff_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=single_bank",
      "+test=filter",
      "+test=flicker",
      "+test=round_robin",
      "+test=histogram",
      "+test=axi",
      "+test=axi_reset_valid,axi_strobes",
      "+test=resets",
      "+test=reset_transfer",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b0/model/aff_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "aff_quad"],
  "platform": "asap7",
  "flow": {"config": "flow/aff_top/config.mk", "sdc": ["constraints/aff_top.func.sdc"]},
  "goal": {"figure": "bench_events_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
