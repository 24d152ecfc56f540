{
  "top": "sts",
  "files": [
    "rtl/sts_pkg.sv",
    "rtl/sts_sync.sv",
    "rtl/sts_clock_gate.sv",
    "rtl/sts_revision_bit.sv",
    "rtl/sts_sram_256x128.sv",
    "rtl/sts_xfer_queue.sv",
    "rtl/sts_clocks.sv",
    "rtl/sts_ring_node.sv",
    "rtl/sts_regs.sv",
    "rtl/sts_sched.sv",
    "rtl/sts_fetch.sv",
    "rtl/sts_linebank.sv",
    "rtl/sts_feed.sv",
    "rtl/sts_stitch.sv",
    "rtl/sts.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sts_tb",
    "files": ["tb/sts_tb_pkg.sv", "tb/sts_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +seed=1 +ring_period_ns=10.03", "+test=backpressure +seed=20",
                 "+test=edges +seed=3", "+test=split4k +seed=9", "+test=errors +seed=7",
                 "+test=lines +seed=12", "+test=regs +seed=2", "+test=reset_core +seed=6",
                 "+test=reset_ring +seed=18", "+test=reset_both +seed=24", "+test=gaps +seed=17",
                 "+test=sched +seed=8"]
  },
  "spec": "doc/spec.rst",
  "model": "model/sts_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_feed_busy_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
