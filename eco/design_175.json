{
  "top": "ldv_top",
  "files": [
    "build/eco1/source/rtl/ldv_sync.v",
    "build/eco1/source/rtl/ldv_reset_sync.v",
    "build/eco1/source/rtl/ldv_clock_gate.v",
    "build/eco1/source/rtl/ldv_sram_256x32.v",
    "build/eco1/source/rtl/ldv_sram_256x64.v",
    "build/eco1/source/rtl/ldv_input.v",
    "build/eco1/source/rtl/ldv_conditioner.v",
    "build/eco1/source/rtl/ldv_window.v",
    "build/eco1/source/rtl/ldv_twiddle.v",
    "build/eco1/source/rtl/ldv_bin.v",
    "build/eco1/source/rtl/ldv_bank.v",
    "build/eco1/source/rtl/ldv_peak.v",
    "build/eco1/source/rtl/ldv_interp.v",
    "build/eco1/source/rtl/ldv_zero_cross.v",
    "build/eco1/source/rtl/ldv_agree.v",
    "build/eco1/source/rtl/ldv_velocity.v",
    "build/eco1/source/rtl/ldv_output.v",
    "build/eco1/source/rtl/ldv_capture.v",
    "build/eco1/source/rtl/ldv_log.v",
    "build/eco1/source/rtl/ldv_regs.v",
    "build/eco1/source/rtl/ldv_host_port.v",
    "build/eco1/source/rtl/ldv_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldv_tb",
    "files": [
      "build/eco1/source/tb/ldv_tb_175.v"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tests/cases"
    ],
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
      "+case=reset_both",
      "+case=clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/source/model/ldv_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_175.mk",
    "sdc": [
      "flow/ldv_top_175.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
