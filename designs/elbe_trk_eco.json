{
  "top": "elbe_trk",
  "files": [
    "build/eco/src/rtl/trk_clock_mux.sv",
    "build/eco/src/rtl/trk_fll.sv",
    "build/eco/src/rtl/trk_meas_fifo.sv",
    "build/eco/src/rtl/trk_pad_in.sv",
    "build/eco/src/rtl/trk_pad_out.sv",
    "build/eco/src/rtl/trk_pad_supply.sv",
    "build/eco/src/rtl/trk_predictor.sv",
    "build/eco/src/rtl/trk_regs.sv",
    "build/eco/src/rtl/trk_reset_sync.sv",
    "build/eco/src/rtl/trk_sample_capture.sv",
    "build/eco/src/rtl/trk_sample_fifo.sv",
    "build/eco/src/rtl/trk_scheduler.sv",
    "build/eco/src/rtl/trk_spi.sv",
    "build/eco/src/rtl/trk_sram_256x48.sv",
    "build/eco/src/rtl/trk_sram_256x64.sv",
    "build/eco/src/rtl/trk_sync.sv",
    "build/eco/src/rtl/trk_timebase.sv",
    "build/eco/src/rtl/trk_track_table.sv",
    "build/eco/src/rtl/trk_lane.sv",
    "build/eco/src/rtl/trk_lane_ctrl.sv",
    "build/eco/src/rtl/trk_nco.sv",
    "build/eco/src/rtl/trk_mixer.sv",
    "build/eco/src/rtl/trk_pilot_dump.sv",
    "build/eco/src/rtl/trk_decimator.sv",
    "build/eco/src/rtl/trk_sync_corr.sv",
    "build/eco/src/rtl/trk_clock_gate.sv",
    "build/eco/src/rtl/elbe_trk.sv"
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
      "build/eco/src/tb/elbe_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=basic +cases=build/eco/src/tests/cases",
      "+test=contention +cases=build/eco/src/tests/cases",
      "+test=fifo_full +cases=build/eco/src/tests/cases",
      "+test=reassign +cases=build/eco/src/tests/cases",
      "+test=reset_chip +cases=build/eco/src/tests/cases",
      "+test=reset_spi +cases=build/eco/src/tests/cases",
      "+test=reset_sample +cases=build/eco/src/tests/cases",
      "+test=reset_min +cases=build/eco/src/tests/cases",
      "+test=load_bound +cases=build/eco/src/tests/cases",
      "+test=in_flight +cases=build/eco/src/tests/cases",
      "+test=overflow +then=pull_in +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/elbe_trk_model.py",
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
