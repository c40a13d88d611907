{
  "top": "tamarack_eq",
  "files": [
    "rtl/teq_pkg.sv",
    "rtl/teq_cfg_port.sv",
    "rtl/teq_chip_buffer.sv",
    "rtl/teq_chip_input.sv",
    "rtl/teq_clock_gate.sv",
    "rtl/teq_code_generator.sv",
    "rtl/teq_estimator.sv",
    "rtl/teq_estimator_fetch.sv",
    "rtl/teq_estimator_noise.sv",
    "rtl/teq_estimator_power.sv",
    "rtl/teq_estimator_square.sv",
    "rtl/teq_fir.sv",
    "rtl/teq_fir_lane.sv",
    "rtl/teq_output.sv",
    "rtl/teq_registers.sv",
    "rtl/teq_reset_sync.sv",
    "rtl/teq_scheduler.sv",
    "rtl/teq_solver.sv",
    "rtl/teq_solver_array.sv",
    "rtl/teq_solver_bin_unit.sv",
    "rtl/teq_solver_booth.sv",
    "rtl/teq_solver_butterfly.sv",
    "rtl/teq_solver_butterfly_half.sv",
    "rtl/teq_solver_compressor.sv",
    "rtl/teq_solver_control.sv",
    "rtl/teq_sram_256x48.sv",
    "rtl/teq_sram_512x64.sv",
    "rtl/teq_sync.sv",
    "rtl/teq_tap_store.sv",
    "rtl/tamarack_eq.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tamarack_eq_tb",
    "files": [
      "tb/tamarack_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cfg_phase_ps=3100 +chip_jitter=4",
      "+test=frame +cfg_phase_ps=11700",
      "+test=registers +cfg_phase_ps=5300",
      "+test=scaling +cfg_phase_ps=17900",
      "+test=late +cfg_phase_ps=9100",
      "+test=resets +cfg_phase_ps=14500",
      "+test=resets +cfg_phase_ps=2900",
      "+test=enable_at_reset +cfg_phase_ps=1300"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "eq_mcps_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
