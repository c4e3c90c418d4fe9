// Correlator lane

module trk_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        sample_valid,
  input  logic [5:0]  sample_i,
  input  logic [5:0]  sample_q,
  input  logic [15:0] sample_time,
  input  logic        load_valid,
  input  logic [59:0] load_freq,
  input  logic [23:0] load_rate,
  input  logic [15:0] load_phase,
  input  logic [15:0] load_start,
  input  logic [15:0] load_burst_len,
  input  logic [15:0] load_pilot_len,
  input  logic [1:0]  load_decim,
  input  logic [2:0]  load_dump,
  input  logic [47:0] load_sync_word,
  output logic        fll_req,
  output logic        fll_mode,
  output logic        fll_first,
  output logic [15:0] fll_dump_i,
  output logic [15:0] fll_dump_q,
  input  logic        fll_ack,
  input  logic        fll_corr_valid,
  input  logic [39:0] fll_corr_freq,
  input  logic [23:0] fll_corr_rate,
  output logic        res_valid,
  output logic [59:0] res_freq,
  output logic [15:0] res_phase,
  output logic [13:0] res_peak_mag,
  output logic [15:0] res_peak_index,
  input  logic        res_ready,
  output logic        busy
);

  logic        lane_clk;
  logic        start;
  logic        sample_accept;
  logic        correction_due;
  logic [1:0]  decim;
  logic [2:0]  dump;
  logic        group_last;
  logic        pilot;
  logic        pilot_last;
  logic        data;
  logic        symbol_last;
  logic [7:0]  cosine;
  logic [7:0]  sine;
  logic [31:0] phase;
  logic        mixed_valid;
  logic [7:0]  mixed_i;
  logic [7:0]  mixed_q;
  logic        mixer_busy;
  logic        decimated_valid;
  logic [7:0]  decimated_i;
  logic [7:0]  decimated_q;
  logic        decimated_data;
  logic        decimated_symbol_last;
  logic        dump_load;
  logic        correlator_busy;
  logic        datapath_busy;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 4'd0;

  trk_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  trk_lane_ctrl u_ctrl (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .load_valid     (load_valid),
    .load_start     (load_start),
    .load_burst_len (load_burst_len),
    .load_pilot_len (load_pilot_len),
    .load_decim     (load_decim),
    .load_dump      (load_dump),
    .sample_valid   (sample_valid),
    .sample_time    (sample_time),
    .dump_load      (dump_load),
    .fll_ack        (fll_ack),
    .fll_corr_valid (fll_corr_valid),
    .datapath_busy  (datapath_busy),
    .res_ready      (res_ready),
    .start          (start),
    .sample_accept  (sample_accept),
    .correction_due (correction_due),
    .decim          (decim),
    .dump           (dump),
    .group_last     (group_last),
    .pilot          (pilot),
    .pilot_last     (pilot_last),
    .data           (data),
    .symbol_last    (symbol_last),
    .fll_req        (fll_req),
    .res_valid      (res_valid),
    .busy           (busy)
  );

  trk_nco u_nco (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .load             (start),
    .load_freq        (load_freq),
    .load_rate        (load_rate),
    .load_phase       (load_phase),
    .step             (sample_accept),
    .correction_due   (correction_due),
    .correction_valid (fll_corr_valid),
    .correction_freq  (fll_corr_freq),
    .correction_rate  (fll_corr_rate),
    .cosine           (cosine),
    .sine             (sine),
    .frequency        (res_freq),
    .phase            (phase)
  );

  trk_mixer u_mixer (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_accept (sample_accept),
    .cosine        (cosine),
    .sine          (sine),
    .mixed_valid   (mixed_valid),
    .mixed_i       (mixed_i),
    .mixed_q       (mixed_q),
    .busy          (mixer_busy)
  );

  trk_decimator u_decimator (
    .clk                   (lane_clk),
    .rst_n                 (rst_n),
    .clear                 (start),
    .decim                 (decim),
    .mixed_valid           (mixed_valid),
    .mixed_i               (mixed_i),
    .mixed_q               (mixed_q),
    .group_last            (group_last),
    .data                  (data),
    .symbol_last           (symbol_last),
    .decimated_valid       (decimated_valid),
    .decimated_i           (decimated_i),
    .decimated_q           (decimated_q),
    .decimated_data        (decimated_data),
    .decimated_symbol_last (decimated_symbol_last)
  );

  trk_pilot_dump u_pilot_dump (
    .clk                   (lane_clk),
    .rst_n                 (rst_n),
    .clear                 (start),
    .dump                  (dump),
    .mixed_valid           (mixed_valid),
    .mixed_i               (mixed_i),
    .mixed_q               (mixed_q),
    .pilot                 (pilot),
    .pilot_last            (pilot_last),
    .decimated_valid       (decimated_valid),
    .decimated_i           (decimated_i),
    .decimated_q           (decimated_q),
    .decimated_data        (decimated_data),
    .decimated_symbol_last (decimated_symbol_last),
    .dump_load             (dump_load),
    .dump_i                (fll_dump_i),
    .dump_q                (fll_dump_q),
    .dump_mode             (fll_mode),
    .dump_first            (fll_first)
  );

  trk_sync_corr u_sync_corr (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (start),
    .load_sync_word  (load_sync_word),
    .decimated_valid (decimated_valid),
    .decimated_i     (decimated_i),
    .decimated_q     (decimated_q),
    .busy            (correlator_busy),
    .peak_magnitude  (res_peak_mag),
    .peak_index      (res_peak_index)
  );

  assign datapath_busy = mixer_busy | decimated_valid | correlator_busy;
  assign res_phase = phase[31:16];

endmodule
