{
  "top": "hbin",
  "files": [
    "build/eco/src/rtl/hbin_pkg.sv",
    "build/eco/src/rtl/hbin_clock_gate.sv",
    "build/eco/src/rtl/hbin_regfile.sv",
    "build/eco/src/rtl/hbin_bank.sv",
    "build/eco/src/rtl/hbin_coalescer.sv",
    "build/eco/src/rtl/hbin_coarse_store.sv",
    "build/eco/src/rtl/hbin_prop.sv",
    "build/eco/src/rtl/hbin_reset.sv",
    "build/eco/src/rtl/hbin_ingress.sv",
    "build/eco/src/rtl/hbin_level_select.sv",
    "build/eco/src/rtl/hbin_issue.sv",
    "build/eco/src/rtl/hbin_lane.sv",
    "build/eco/src/rtl/hbin_egress.sv",
    "build/eco/src/rtl/hbin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hbin_tb",
    "files": [
      "build/eco/src/tb/hbin_ref.sv",
      "build/eco/src/tb/hbin_tb.sv"
    ],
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
  "model": "build/eco/src/tb/hbin_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hbin_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prims_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
