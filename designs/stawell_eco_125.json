{
  "top": "stawell",
  "files": [
    "build/eco/src/rtl/pkg/stawell_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/march_engine.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sram_512x32.sv",
    "build/eco/src/rtl/common/sram_512x64.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/lane/butterfly.sv",
    "build/eco/src/rtl/lane/lane_bist.sv",
    "build/eco/src/rtl/lane/lane_control.sv",
    "build/eco/src/rtl/lane/peak_tracker.sv",
    "build/eco/src/rtl/lane/spectral_multiplier.sv",
    "build/eco/src/rtl/lane/stawell_lane.sv",
    "build/eco/src/rtl/lane/twiddle_rom.sv",
    "build/eco/src/rtl/top/ahb_slave.sv",
    "build/eco/src/rtl/top/batch_seq.sv",
    "build/eco/src/rtl/top/capture.sv",
    "build/eco/src/rtl/top/cordic.sv",
    "build/eco/src/rtl/top/desc_table.sv",
    "build/eco/src/rtl/top/dispatcher.sv",
    "build/eco/src/rtl/top/divider.sv",
    "build/eco/src/rtl/top/dsp_regs.sv",
    "build/eco/src/rtl/top/est_fifo.sv",
    "build/eco/src/rtl/top/interpolator.sv",
    "build/eco/src/rtl/top/iso_clamp.sv",
    "build/eco/src/rtl/top/lane_port.sv",
    "build/eco/src/rtl/top/level_floor.sv",
    "build/eco/src/rtl/top/mbist_ctrl.sv",
    "build/eco/src/rtl/top/peak_level.sv",
    "build/eco/src/rtl/top/readout.sv",
    "build/eco/src/rtl/top/stawell.sv",
    "build/eco/src/rtl/top/time_base.sv",
    "build/eco/src/rtl/top/tpl_bcast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stawell_tb",
    "files": [
      "build/eco/src/tb/stawell_bench_pkg.sv",
      "build/eco/src/tb/sram_model.sv",
      "build/eco/src/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "build/eco/src/tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
      "build/eco/src/tb/stawell_model_pkg.sv",
      "build/eco/src/tb/stawell_stimulus_pkg.sv",
      "build/eco/src/tb/stawell_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=ready_stall",
      "+test=decision_reject",
      "+test=order_drop",
      "+test=deadlines",
      "+test=dsp_reset",
      "+test=ahb_reset",
      "+test=mbist",
      "+test=lanes_off",
      "+test=template",
      "+test=levels",
      "+test=floor"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/stawell_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "stawell_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/stawell.sdc",
      "constraints/level_floor_eco.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
