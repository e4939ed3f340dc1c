{
  "top": "srme",
  "files": ["build/eco/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "host_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "srme_tb",
    "files": ["build/eco/src/tb/srme_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "tests/cases/eco"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regmap",
      "+test=limits",
      "+test=freewheel_offset",
      "+test=coupling",
      "+test=halt_resume",
      "+test=reset_model",
      "+test=reset_host",
      "+test=reset_both",
      "+test=start_order",
      "+test=random",
      "+test=eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/srme_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/srme_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_step", "claimed": 8},
  "lineage": {"kind": "own", "documents": []}
}
