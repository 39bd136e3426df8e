{
  "top": "mcs",
  "files": [
    "rtl/mcs_defines.sv",
    "rtl/mcs_sync.sv",
    "rtl/mcs_reset_sync.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_sram_256x128.sv",
    "rtl/mcs_sram_128x64.sv",
    "rtl/mcs_sram_256x34.sv",
    "rtl/mcs_regs.sv",
    "rtl/mcs_control.sv",
    "rtl/mcs_intake.sv",
    "rtl/mcs_lane.sv",
    "rtl/mcs_group_table.sv",
    "rtl/mcs_residue_store.sv",
    "rtl/mcs_handle_alloc.sv",
    "rtl/mcs_order_tracker.sv",
    "rtl/mcs_crossbar.sv",
    "rtl/mcs_egress_queue.sv",
    "rtl/mcs.sv"
  ],
  "inc": [],
  "defines": {"MCS_LANES": 3},
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mcs_tb",
    "files": ["tb/mcs_tb_pkg.sv", "tb/mcs_tb.sv"],
    "inc": [],
    "defines": {"MCS_LANES": 3},
    "data": [],
    "seconds": 2.5,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=exhaust +hold_seed=18",
      "+test=threshold",
      "+test=halves",
      "+test=duplicates",
      "+test=drops",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcs_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_copies_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
