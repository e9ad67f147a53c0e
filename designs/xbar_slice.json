{
  "top": "xbar_slice",
  "files": ["rtl/lib/xbar_clock_gate.v", "rtl/lib/xbar_sram_128x64.v", "rtl/lib/xbar_sram_64x64.v", "rtl/slice/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "xbar_tb",
    "files": ["rtl/lib/xbar_sync.v", "rtl/lib/xbar_reset_sync.v", "rtl/spine/*.v", "rtl/xbar.v", "model/xbar_reference_pkg.sv", "tb/xbar_bench_pkg.sv", "tb/xbar_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice0",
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
  "spec": "doc/integration.rst",
  "model": "model/xbar_reference_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/xbar_slice/setup.tcl", "sdc": ["constraints/xbar_slice.sdc"]},
  "goal": {"figure": "macro_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
