{
  "top": "budgie_cp",
  "files": [
    "rtl/budgie_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sector_skid.sv",
    "rtl/lane_arbiter.sv",
    "rtl/heap_lane.sv",
    "rtl/lane_merge.sv",
    "rtl/coinc_window.sv",
    "rtl/event_out.sv",
    "rtl/cfg_regs.sv",
    "rtl/core_regs.sv",
    "rtl/time_base.sv",
    "rtl/budgie_cp.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.0, "target_ns": 8.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "budgie_cp_tb",
    "files": ["tb/budgie_tb_pkg.sv", "tb/budgie_cp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=common_reset",
      "+test=idle_half",
      "+test=disorder",
      "+test=wrap",
      "+test=window_cases",
      "+test=axi",
      "+test=time_base_load",
      "+test=late_sector",
      "+test=event_queue"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/budgie_model/core.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_singles_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A heap sorter for triggerless data acquisition (reference document on data aggregation and sorting)"]}
}
