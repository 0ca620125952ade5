{
  "top": "spmv_engine",
  "files": [
    "rtl/spmv_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp32_add.sv",
    "rtl/ring_node.sv",
    "rtl/xwin_loader.sv",
    "rtl/beat_entry.sv",
    "rtl/lane.sv",
    "rtl/crossbar.sv",
    "rtl/conflict_queue.sv",
    "rtl/row_bank.sv",
    "rtl/drain.sv",
    "rtl/spmv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spmv_tb",
    "files": ["tb/models/fakeregfile_128x64.sv", "tb/bench_pkg.sv", "tb/handshake_monitor.sv", "tb/spmv_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=hazards", "+test=backpressure",
                 "+test=windows", "+test=special", "+test=core_reset", "+test=ring_reset",
                 "+test=ring", "+test=drain", "+test=hazards +seed=2", "+test=windows +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
