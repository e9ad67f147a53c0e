{
  "top": "xbar",
  "files": ["rtl/lib/*.v", "rtl/slice/*.v", "rtl/spine/*.v", "rtl/xbar.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "xbar_tb",
    "files": ["model/xbar_reference_pkg.sv", "tb/xbar_bench_pkg.sv", "tb/xbar_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=credits",
      "+test=backpressure",
      "+test=priority",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=writes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xbar_reference_pkg.sv",
  "macros": ["xbar_slice", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/xbar.sdc"]},
  "goal": {"figure": "bench_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
