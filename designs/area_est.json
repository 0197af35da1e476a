{
  "top": "area_est",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1024x64.sv",
    "rtl/area_est/gold_jump_pkg.sv",
    "rtl/area_est/area_gold.sv",
    "rtl/area_est/area_tone_input.sv",
    "rtl/area_est/area_pilot.sv",
    "rtl/area_est/area_grid.sv",
    "rtl/area_est/area_equalizer.sv",
    "rtl/area_est/area_registers.sv",
    "rtl/area_est/area_est.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.6,
      "target_ns": 9.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chest_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_bit.sv",
      "rtl/common/clock_gate.sv",
      "rtl/common/sram_1024x64.sv",
      "rtl/chest/reset_control.sv",
      "rtl/chest/apb_bridge.sv",
      "rtl/chest/global_registers.sv",
      "rtl/chest/register_bus.sv",
      "rtl/chest/intake.sv",
      "rtl/chest/symbol_buffer.sv",
      "rtl/chest/replay_control.sv",
      "rtl/chest/crossbar.sv",
      "rtl/chest/chest.sv",
      "tb/chest_tb.sv"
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
      "+test=abandon",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_traffic",
      "+test=reset_first",
      "+test=reset_min",
      "+test=reset_sweep"
    ],
    "instance": "dut.u_area0"
  },
  "spec": "doc/plan.rst",
  "model": "model/chest_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/area_est/config.mk",
    "sdc": [
      "constraints/area_est.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
