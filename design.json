{
  "top": "copper_dfe",
  "files": [
    "rtl/dfe_tables_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/divider_register.sv",
    "rtl/test_mux.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/mbist_controller.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_observation.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_32x46.sv",
    "rtl/nco_sine_table.sv",
    "rtl/adc_capture.sv",
    "rtl/if_mixer.sv",
    "rtl/halfband1.sv",
    "rtl/halfband2.sv",
    "rtl/fft_butterfly.sv",
    "rtl/search_peak.sv",
    "rtl/search.sv",
    "rtl/pilot_loop.sv",
    "rtl/carrier_nco.sv",
    "rtl/fir_engine.sv",
    "rtl/carrier_decimator.sv",
    "rtl/axi_regs.sv",
    "rtl/output_lanes.sv",
    "rtl/copper_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.73982,
      "target_ns": 0.73982
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "copper_dfe_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/framer_lane_checker.sv",
      "tb/forwarded_clock_checker.sv",
      "tb/copper_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=axi",
      "+test=coef_change",
      "+test=pin_reset,window_change",
      "+test=soft_core",
      "+test=soft_bb,search_after_reset",
      "+test=soft_out",
      "+test=dark,shift_change",
      "+test=saturation",
      "+test=lanes",
      "+test=clamp,handover_clamp"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/copper_dfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/copper_dfe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
