{
  "top": "elbe_trk",
  "files": [
    "rtl/trk_clock_mux.sv",
    "rtl/trk_fll.sv",
    "rtl/trk_meas_fifo.sv",
    "rtl/trk_pad_in.sv",
    "rtl/trk_pad_out.sv",
    "rtl/trk_pad_supply.sv",
    "rtl/trk_predictor.sv",
    "rtl/trk_regs.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_sample_capture.sv",
    "rtl/trk_sample_fifo.sv",
    "rtl/trk_scheduler.sv",
    "rtl/trk_spi.sv",
    "rtl/trk_sram_256x48.sv",
    "rtl/trk_sram_256x64.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_timebase.sv",
    "rtl/trk_track_table.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_lane_ctrl.sv",
    "rtl/trk_nco.sv",
    "rtl/trk_mixer.sv",
    "rtl/trk_pilot_dump.sv",
    "rtl/trk_decimator.sv",
    "rtl/trk_sync_corr.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/elbe_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "samp_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "elbe_trk_tb",
    "files": [
      "tb/elbe_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=contention",
      "+test=fifo_full",
      "+test=reassign",
      "+test=reset_chip",
      "+test=reset_spi",
      "+test=reset_sample",
      "+test=reset_min",
      "+test=load_bound",
      "+test=in_flight +then=late_behind_late",
      "+test=overflow +then=pull_in"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/elbe_trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "trk_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/elbe_trk.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
