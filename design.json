{
  "top": "stq",
  "files": [
    "rtl/stq_pkg.sv",
    "rtl/stq_sync.sv",
    "rtl/stq_reset_sync.sv",
    "rtl/stq_reset_cross.sv",
    "rtl/stq_clock_gate.sv",
    "rtl/stq_out_queue.sv",
    "rtl/stq_sram_32x46.sv",
    "rtl/stq_load_port.sv",
    "rtl/stq_load_arb.sv",
    "rtl/stq_store_port.sv",
    "rtl/stq_store_route.sv",
    "rtl/stq_bank.sv",
    "rtl/stq_commit.sv",
    "rtl/stq_drain.sv",
    "rtl/stq_credit.sv",
    "rtl/stq_csr.sv",
    "rtl/stq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "aclk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "stq_tb",
    "files": ["model/stq_ref_pkg.sv", "tb/stq_core_pkg.sv", "tb/stq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=workload",
      "+test=handoff,credits",
      "+test=visibility,split",
      "+test=csr_reset",
      "+test=core_reset,axi_reset",
      "+test=backpressure +seed=2",
      "+test=wrap,parity",
      "+test=commit_age",
      "+test=csr_wait",
      "+test=reset_pulse",
      "+test=axi_pulse"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stq_ref_pkg.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/stq_func.sdc", "flow/sdc/stq_scan.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
