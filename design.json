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
    "plusargs": ["+test=workload", "+test=backpressure", "+test=edges", "+test=split4k",
                 "+test=errors", "+test=lines", "+test=regs", "+test=reset_core",
                 "+test=reset_ring", "+test=reset_both", "+test=gaps", "+test=sched"]
  },
  "spec": "doc/spec.rst",
  "model": "model/sts_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_feed_busy_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
