{
  "top": "ldv_top",
  "files": [
    "rtl/ldv_sync.v",
    "rtl/ldv_reset_sync.v",
    "rtl/ldv_clock_gate.v",
    "rtl/ldv_sram_256x32.v",
    "rtl/ldv_sram_256x64.v",
    "rtl/ldv_input.v",
    "rtl/ldv_conditioner.v",
    "rtl/ldv_window.v",
    "rtl/ldv_twiddle.v",
    "rtl/ldv_bin.v",
    "rtl/ldv_bank.v",
    "rtl/ldv_peak.v",
    "rtl/ldv_interp.v",
    "rtl/ldv_zero_cross.v",
    "rtl/ldv_agree.v",
    "rtl/ldv_velocity.v",
    "rtl/ldv_output.v",
    "rtl/ldv_capture.v",
    "rtl/ldv_log.v",
    "rtl/ldv_regs.v",
    "rtl/ldv_host_port.v",
    "rtl/ldv_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ldv_tb",
    "files": ["tb/ldv_tb.v"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=host",
      "+case=reconfig",
      "+case=edges",
      "+case=capture",
      "+case=disable",
      "+case=reset_core",
      "+case=reset_reg",
      "+case=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ldv_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/ldv_top.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_word", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
