{
  "top": "wbx_bank_group",
  "files": [
    "rtl/wbx_clock_gate.sv",
    "rtl/wbx_regfile_64x64.sv",
    "rtl/wbx_write_select.sv",
    "rtl/wbx_write_queue.sv",
    "rtl/wbx_bank.sv",
    "rtl/wbx_march_bist.sv",
    "rtl/wbx_bank_group.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "squilla_wbx_tb",
    "instance": "dut.u_bank_group0",
    "files": [
      "rtl/wbx_clock_mux.sv",
      "rtl/wbx_sync.sv",
      "rtl/wbx_regfile_128x64.sv",
      "rtl/wbx_read_arbiter.sv",
      "rtl/wbx_read_crossbar.sv",
      "rtl/wbx_conflict_counters.sv",
      "rtl/wbx_ahb_regs.sv",
      "rtl/wbx_bist_control.sv",
      "rtl/wbx_tap.sv",
      "rtl/wbx_shift_clocks.sv",
      "rtl/squilla_wbx.sv",
      "tb/wbx_reference_model.sv",
      "tb/squilla_wbx_tb.sv"
    ],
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
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/bank_group/config.mk", "sdc": ["sdc/wbx_bank_group.sdc"]},
  "goal": {"figure": "bench_results_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": ["Multi-banking the register file in a register cache system"]}
}
