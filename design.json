{
  "top": "squilla_wbx",
  "files": [
    "rtl/wbx_clock_gate.sv",
    "rtl/wbx_clock_mux.sv",
    "rtl/wbx_sync.sv",
    "rtl/wbx_regfile_64x64.sv",
    "rtl/wbx_regfile_128x64.sv",
    "rtl/wbx_write_select.sv",
    "rtl/wbx_write_queue.sv",
    "rtl/wbx_bank.sv",
    "rtl/wbx_march_bist.sv",
    "rtl/wbx_bank_group.sv",
    "rtl/wbx_read_arbiter.sv",
    "rtl/wbx_read_crossbar.sv",
    "rtl/wbx_conflict_counters.sv",
    "rtl/wbx_ahb_regs.sv",
    "rtl/wbx_bist_control.sv",
    "rtl/wbx_tap.sv",
    "rtl/wbx_shift_clocks.sv",
    "rtl/squilla_wbx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "squilla_wbx_tb",
    "files": ["tb/wbx_reference_model.sv", "tb/squilla_wbx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=throughput",
      "+test=lead9",
      "+test=conflicts",
      "+test=hazards",
      "+test=resets",
      "+test=ahb_tap",
      "+test=bist",
      "+test=errors",
      "+test=queues"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wbx_reference_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "wbx_bank_group"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["sdc/squilla_wbx.sdc"]},
  "goal": {"figure": "bench_results_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": ["Multi-banking the register file in a register cache system"]}
}
