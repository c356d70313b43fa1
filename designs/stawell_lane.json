{
  "top": "stawell_lane",
  "files": [
    "rtl/pkg/stawell_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/march_engine.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/butterfly.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/peak_tracker.sv",
    "rtl/lane/spectral_multiplier.sv",
    "rtl/lane/stawell_lane.sv",
    "rtl/lane/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stawell_tb",
    "files": [
      "rtl/top/ahb_slave.sv",
      "rtl/top/batch_seq.sv",
      "rtl/top/capture.sv",
      "rtl/top/cordic.sv",
      "rtl/top/desc_table.sv",
      "rtl/top/dispatcher.sv",
      "rtl/top/divider.sv",
      "rtl/top/dsp_regs.sv",
      "rtl/top/est_fifo.sv",
      "rtl/top/interpolator.sv",
      "rtl/top/iso_clamp.sv",
      "rtl/top/lane_port.sv",
      "rtl/top/level_floor.sv",
      "rtl/top/mbist_ctrl.sv",
      "rtl/top/peak_level.sv",
      "rtl/top/readout.sv",
      "rtl/top/stawell.sv",
      "rtl/top/time_base.sv",
      "rtl/top/tpl_bcast.sv",
      "tb/stawell_bench_pkg.sv",
      "tb/sram_model.sv",
      "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
      "tb/stawell_model_pkg.sv",
      "tb/stawell_stimulus_pkg.sv",
      "tb/stawell_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_lane0",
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
      "+test=template"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/stawell_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/stawell_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
