{
  "top": "hbin",
  "files": [
    "rtl/hbin_pkg.sv",
    "rtl/hbin_clock_gate.sv",
    "rtl/hbin_regfile.sv",
    "rtl/hbin_bank.sv",
    "rtl/hbin_coalescer.sv",
    "rtl/hbin_coarse_store.sv",
    "rtl/hbin_prop.sv",
    "rtl/hbin_reset.sv",
    "rtl/hbin_ingress.sv",
    "rtl/hbin_level_select.sv",
    "rtl/hbin_issue.sv",
    "rtl/hbin_lane.sv",
    "rtl/hbin_egress.sv",
    "rtl/hbin.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hbin_tb",
    "files": ["tb/hbin_ref.sv", "tb/hbin_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=hazards",
      "+test=two_column",
      "+test=coalescer",
      "+test=clear_config",
      "+test=reset",
      "+test=malformed",
      "+test=model_cases",
      "+test=direction"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hbin_ref.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hbin_func.sdc"]},
  "goal": {"figure": "bench_prims_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
