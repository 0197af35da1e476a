{
  "top": "chest",
  "files": [
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sync_bit.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_1024x64.sv",
    "build/eco/src/rtl/area_est/gold_jump_pkg.sv",
    "build/eco/src/rtl/area_est/area_gold.sv",
    "build/eco/src/rtl/area_est/area_tone_input.sv",
    "build/eco/src/rtl/area_est/area_pilot.sv",
    "build/eco/src/rtl/area_est/area_grid.sv",
    "build/eco/src/rtl/area_est/area_equalizer.sv",
    "build/eco/src/rtl/area_est/area_registers.sv",
    "build/eco/src/rtl/area_est/area_est.sv",
    "build/eco/src/rtl/chest/reset_control.sv",
    "build/eco/src/rtl/chest/apb_bridge.sv",
    "build/eco/src/rtl/chest/global_registers.sv",
    "build/eco/src/rtl/chest/register_bus.sv",
    "build/eco/src/rtl/chest/intake.sv",
    "build/eco/src/rtl/chest/symbol_buffer.sv",
    "build/eco/src/rtl/chest/replay_control.sv",
    "build/eco/src/rtl/chest/crossbar.sv",
    "build/eco/src/rtl/chest/chest.sv"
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
    "top": "chest_tb",
    "files": [
      "build/eco/src/tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=order +ends +cases=build/eco/src/tests/cases",
      "+test=length +cases=build/eco/src/tests/cases",
      "+test=config +disable +off +cases=build/eco/src/tests/cases",
      "+test=edges +cases=build/eco/src/tests/cases",
      "+test=abandon +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_apb +cases=build/eco/src/tests/cases",
      "+test=reset_traffic +cases=build/eco/src/tests/cases",
      "+test=reset_first +cases=build/eco/src/tests/cases",
      "+test=reset_min +cases=build/eco/src/tests/cases",
      "+test=reset_sweep +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/chest_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "area_est"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chest/config.mk",
    "sdc": [
      "constraints/chest.sdc"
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
