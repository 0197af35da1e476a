{
  "top": "chest2a",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1024x64.sv",
    "rtl/chest2a/sram_2048x64.sv",
    "rtl/area_est/gold_jump_pkg.sv",
    "rtl/area_est/area_gold.sv",
    "rtl/area_est/area_tone_input.sv",
    "rtl/area_est/area_pilot.sv",
    "rtl/area_est/area_grid.sv",
    "rtl/area_est/area_equalizer.sv",
    "rtl/area_est/area_registers.sv",
    "rtl/area_est/area_est.sv",
    "rtl/chest/reset_control.sv",
    "rtl/chest/apb_bridge.sv",
    "rtl/chest/global_registers.sv",
    "rtl/chest/register_bus.sv",
    "rtl/chest/intake.sv",
    "rtl/chest/replay_control.sv",
    "rtl/chest2a/symbol_buffer_2048.sv",
    "rtl/chest/crossbar.sv",
    "rtl/chest2a/chest2a.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.6,
      "target_ns": 9.6
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest2a_tb",
    "files": [
      "tb/chest2a_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order +ends",
      "+test=length",
      "+test=config +disable +off",
      "+test=edges",
      "+test=abandon +trail",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_traffic",
      "+test=reset_first",
      "+test=reset_min",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chest_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "area_est"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chest2a/config.mk",
    "sdc": [
      "constraints/chest2a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tones_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
