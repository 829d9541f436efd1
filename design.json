{
  "top": "dgr",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dgr_tb",
    "files": ["model/dgr_model_pkg.sv", "tb/dgr_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=loads",
      "+test=malformed +then=saturation",
      "+test=extremes",
      "+test=kernel",
      "+test=resets",
      "+test=holding",
      "+test=gap",
      "+test=window",
      "+test=handover"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dgr_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dgr_func.sdc"]},
  "goal": {"figure": "bench_sustained_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
