// Lane scan flush bench
`timescale 1ns / 1ps

module trk_lane_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_flusher u_flusher (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold the clock enable low, so that only the test enable opens the gates
  trk_lane dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .clk_en         (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sample_valid   (1'b0),
    .sample_i       ('0),
    .sample_q       ('0),
    .sample_time    ('0),
    .load_valid     (1'b0),
    .load_freq      ('0),
    .load_rate      ('0),
    .load_phase     ('0),
    .load_start     ('0),
    .load_burst_len ('0),
    .load_pilot_len ('0),
    .load_decim     ('0),
    .load_dump      ('0),
    .load_sync_word ('0),
    .fll_req        (),
    .fll_mode       (),
    .fll_first      (),
    .fll_dump_i     (),
    .fll_dump_q     (),
    .fll_ack        (1'b0),
    .fll_corr_valid (1'b0),
    .fll_corr_freq  ('0),
    .fll_corr_rate  ('0),
    .res_valid      (),
    .res_freq       (),
    .res_phase      (),
    .res_peak_mag   (),
    .res_peak_index (),
    .res_ready      (1'b0),
    .busy           ()
  );

endmodule
