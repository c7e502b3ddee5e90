{
  "top": "gmp",
  "files": [
    "rtl/gmp_pkg.sv",
    "rtl/gmp_clock_gate.sv",
    "rtl/gmp_sync.sv",
    "rtl/gmp_reset_sync.sv",
    "rtl/gmp_sram_bank.sv",
    "rtl/gmp_sram_list.sv",
    "rtl/gmp_feat_loader.sv",
    "rtl/gmp_list_buffer.sv",
    "rtl/gmp_scheduler.sv",
    "rtl/gmp_bank.sv",
    "rtl/gmp_max_tree.sv",
    "rtl/gmp_scale_table.sv",
    "rtl/gmp_requant_lane.sv",
    "rtl/gmp_requant.sv",
    "rtl/gmp_rob.sv",
    "rtl/gmp_cfg_port.sv",
    "rtl/gmp_regs.sv",
    "rtl/gmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gmp_tb",
    "files": ["models/fakeram_256x64.sv", "models/fakeregfile_128x64.sv", "model/gmp_model.sv", "tb/gmp_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=repeats",
      "+test=backpressure +seed=1",
      "+test=slot_release",
      "+test=reorder",
      "+test=tiles",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=scale_change",
      "+test=grant_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gmp_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gmp_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_group", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
