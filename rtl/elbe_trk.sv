// Elbe-TRK chip top

module elbe_trk #(
  parameter int N_LANES = 3
) (
  input  logic       samp_clk,
  input  logic [5:0] samp_i,
  input  logic [5:0] samp_q,
  input  logic       samp_ovf,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pps,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic [1:0] status,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Pad nets
  logic       samp_clk_core;
  logic [5:0] samp_i_core;
  logic [5:0] samp_q_core;
  logic       samp_ovf_core;
  logic       clk_core;
  logic       rst_n_core;
  logic       pps_core;
  logic       spi_sclk_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       irq_core;
  logic [1:0] status_core;
  logic       scan_en_core;
  logic       scan_mode_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;

  // Clocks and resets
  logic samp_clock;
  logic spi_clock;
  logic rst_core_n;
  logic rst_core_async_n;
  logic sample_path_rst_n;
  logic rst_samp_n;
  logic rst_lane_n;

  // Sample path and timebase
  logic        capture_valid;
  logic [5:0]  capture_i;
  logic [5:0]  capture_q;
  logic [15:0] overrange_gray;
  logic        sample_pop;
  logic        sample_valid;
  logic [5:0]  sample_i;
  logic [5:0]  sample_q;
  logic [15:0] sample_time;
  logic [15:0] overflow_count;
  logic        overflow_event;
  logic [15:0] overrange_count;
  logic [31:0] now;
  logic        pps_seen;
  logic [15:0] pps_count;
  logic [31:0] pps_time;

  // Host port and registers
  logic         frame_valid;
  logic         frame_read;
  logic [6:0]   frame_address;
  logic [31:0]  frame_data;
  logic [38:0]  response;
  logic         sample_reset;
  logic         cfg_sched_en;
  logic [15:0]  cfg_burst_len;
  logic [15:0]  cfg_pilot_len;
  logic [1:0]   cfg_decim;
  logic [2:0]   cfg_dump;
  logic [47:0]  cfg_sync_word;
  logic [13:0]  cfg_sync_thresh;
  logic [31:0]  cfg_fll;
  logic         host_cmd_valid;
  logic [3:0]   host_cmd;
  logic [7:0]   host_track;
  logic [191:0] host_write_data;
  logic         host_cmd_busy;
  logic         host_read_done;
  logic [191:0] host_read_state;
  logic [95:0]  host_read_history;
  logic         host_refused;
  logic         host_track_valid;
  logic         host_track_in_flight;
  logic [2:0]   missed_count_increment;

  // Measurement FIFO
  logic         record_valid;
  logic [127:0] record_data;
  logic         meas_pop;
  logic         meas_drop_clear;
  logic [8:0]   meas_count;
  logic         meas_dropped;
  logic [15:0]  meas_drop_count;
  logic [127:0] meas_record;

  // Track engine
  logic                     commit_valid;
  logic [7:0]               commit_track;
  logic [2:0]               commit_lane;
  logic [N_LANES-1:0]       slot_busy;
  logic [N_LANES-1:0][7:0]  slot_owner;
  logic [N_LANES-1:0]       slot_cancel;
  logic                     scan_read_request;
  logic [7:0]               scan_read_track;
  logic                     scan_read_grant;
  logic                     late_write_request;
  logic [7:0]               late_write_track;
  logic [63:0]              late_write_data;
  logic                     late_write_grant;
  logic                     valid_set;
  logic                     valid_clear;
  logic                     host_state_write;
  logic [7:0]               command_track;
  logic                     state_read_scan;
  logic                     state_read_writeback;
  logic [191:0]             state_read_data;
  logic [95:0]              history_read_data;
  logic                     writeback_read_request;
  logic                     writeback_write_request;
  logic [7:0]               writeback_track;
  logic [191:0]             writeback_state_data;
  logic [95:0]              writeback_history_data;
  logic                     writeback_grant;
  logic [N_LANES-1:0]       writeback_done;

  // Lanes
  logic [N_LANES-1:0]       clk_en;
  logic [N_LANES-1:0]       lane_busy;
  logic [N_LANES-1:0]       load_valid;
  logic [59:0]              load_freq;
  logic [23:0]              load_rate;
  logic [15:0]              load_phase;
  logic [15:0]              load_start;
  logic [N_LANES-1:0]       fll_req;
  logic [N_LANES-1:0]       fll_mode;
  logic [N_LANES-1:0]       fll_first;
  logic [N_LANES-1:0][15:0] fll_dump_i;
  logic [N_LANES-1:0][15:0] fll_dump_q;
  logic [N_LANES-1:0]       fll_ack;
  logic [N_LANES-1:0]       fll_corr_valid;
  logic [39:0]              fll_corr_freq;
  logic [23:0]              fll_corr_rate;
  logic [N_LANES-1:0]       res_valid;
  logic [N_LANES-1:0][59:0] res_freq;
  logic [N_LANES-1:0][15:0] res_phase;
  logic [N_LANES-1:0][13:0] res_peak_mag;
  logic [N_LANES-1:0][15:0] res_peak_index;
  logic [N_LANES-1:0]       res_ready;
  logic [N_LANES:0][3:0]    scan_chain;

  // Switch clocks to clk in shift mode
  trk_clock_mux u_samp_clock_mux (
    .clk_functional (samp_clk_core),
    .clk_test       (clk_core),
    .select_test    (scan_mode_core),
    .clk_out        (samp_clock)
  );

  trk_clock_mux u_spi_clock_mux (
    .clk_functional (spi_sclk_core),
    .clk_test       (clk_core),
    .select_test    (scan_mode_core),
    .clk_out        (spi_clock)
  );

  // Synchronize both edges of the core reset
  //
  // The core registers that drive the track-state and history SRAMs then
  // clear only after a clock edge, so a chip reset cannot meet an SRAM write
  // inside its setup and hold window. The clock must run in the reset.
  trk_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode_core),
    .rst_sync_n (rst_core_n)
  );

  // Keep a core reset asserted at once for the FLL
  //
  // The FLL drives none of the SRAM pins, and its dump range check and those
  // of the predictor and scheduler are disabled by this reset. With the
  // synchronized one they would judge the first edges after a random start.
  trk_reset_sync u_reset_core_async (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .scan_mode  (scan_mode_core),
    .rst_sync_n (rst_core_async_n)
  );

  // Assert the sample-path resets at once from the register, and release them through the synchronizers.
  assign sample_path_rst_n = rst_n_core && !sample_reset;

  trk_reset_sync u_reset_samp (
    .clk        (samp_clock),
    .rst_n      (sample_path_rst_n),
    .scan_mode  (scan_mode_core),
    .rst_sync_n (rst_samp_n)
  );

  // Reset lanes and the FIFO read side with the sample path
  trk_reset_sync u_reset_sample (
    .clk        (clk_core),
    .rst_n      (sample_path_rst_n),
    .scan_mode  (scan_mode_core),
    .rst_sync_n (rst_lane_n)
  );

  // Capture and broadcast samples
  trk_sample_capture u_sample_capture (
    .clk            (samp_clock),
    .rst_n          (rst_samp_n),
    .samp_i         (samp_i_core),
    .samp_q         (samp_q_core),
    .samp_ovf       (samp_ovf_core),
    .sample_valid   (capture_valid),
    .sample_i       (capture_i),
    .sample_q       (capture_q),
    .overrange_gray (overrange_gray)
  );

  trk_sample_fifo u_sample_fifo (
    .write_clk       (samp_clock),
    .scan_en         (scan_en_core),
    .write_rst_n     (rst_samp_n),
    .write_valid     (capture_valid),
    .write_i         (capture_i),
    .write_q         (capture_q),
    .overrange_gray  (overrange_gray),
    .clk             (clk_core),
    .rst_n           (rst_lane_n),
    .now             (now[15:0]),
    .pop             (sample_pop),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_time     (sample_time),
    .overflow_count  (overflow_count),
    .overflow_event  (overflow_event),
    .overrange_count (overrange_count)
  );

  trk_timebase u_timebase (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .pop       (sample_pop),
    .pps       (pps_core),
    .now       (now),
    .pps_seen  (pps_seen),
    .pps_count (pps_count),
    .pps_time  (pps_time)
  );

  // Take host frames
  trk_spi u_spi (
    .spi_clk       (spi_clock),
    .scan_en       (scan_en_core),
    .spi_cs_n      (spi_cs_n_core),
    .spi_mosi      (spi_mosi_core),
    .spi_miso      (spi_miso_core),
    .scan_mode     (scan_mode_core),
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .response      (response),
    .frame_valid   (frame_valid),
    .frame_read    (frame_read),
    .frame_address (frame_address),
    .frame_data    (frame_data)
  );

  trk_regs #(
    .N_LANES (N_LANES)
  ) u_regs (
    .clk                    (clk_core),
    .scan_en                (scan_en_core),
    .rst_n                  (rst_core_n),
    .frame_valid            (frame_valid),
    .frame_read             (frame_read),
    .frame_address          (frame_address),
    .frame_data             (frame_data),
    .response               (response),
    .sample_reset           (sample_reset),
    .cfg_sched_en           (cfg_sched_en),
    .cfg_burst_len          (cfg_burst_len),
    .cfg_pilot_len          (cfg_pilot_len),
    .cfg_decim              (cfg_decim),
    .cfg_dump               (cfg_dump),
    .cfg_sync_word          (cfg_sync_word),
    .cfg_sync_thresh        (cfg_sync_thresh),
    .cfg_fll                (cfg_fll),
    .now                    (now),
    .pps_seen               (pps_seen),
    .pps_count              (pps_count),
    .pps_time               (pps_time),
    .overflow_count         (overflow_count),
    .overflow_event         (overflow_event),
    .overrange_count        (overrange_count),
    .host_cmd_valid         (host_cmd_valid),
    .host_cmd               (host_cmd),
    .host_track             (host_track),
    .host_write_data        (host_write_data),
    .host_cmd_busy          (host_cmd_busy),
    .host_read_done         (host_read_done),
    .host_read_state        (host_read_state),
    .host_read_history      (host_read_history),
    .host_refused           (host_refused),
    .host_track_valid       (host_track_valid),
    .host_track_in_flight   (host_track_in_flight),
    .lane_busy              (lane_busy),
    .missed_count_increment (missed_count_increment),
    .meas_count             (meas_count),
    .meas_dropped           (meas_dropped),
    .meas_drop_count        (meas_drop_count),
    .meas_record            (meas_record),
    .meas_pop               (meas_pop),
    .meas_drop_clear        (meas_drop_clear),
    .irq                    (irq_core),
    .status                 (status_core)
  );

  trk_meas_fifo u_meas_fifo (
    .clk           (clk_core),
    .scan_en       (scan_en_core),
    .rst_n         (rst_core_n),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .pop           (meas_pop),
    .drop_clear    (meas_drop_clear),
    .count         (meas_count),
    .dropped       (meas_dropped),
    .drop_count    (meas_drop_count),
    .popped_record (meas_record)
  );

  // Connect the track engine
  trk_scheduler #(
    .N_LANES (N_LANES)
  ) u_scheduler (
    .clk                    (clk_core),
    .scan_en                (scan_en_core),
    .rst_core_n             (rst_core_n),
    .rst_check_n            (rst_core_async_n),
    .sample_reset           (sample_reset),
    .cfg_sched_en           (cfg_sched_en),
    .now                    (now),
    .host_track             (host_track),
    .host_track_valid       (host_track_valid),
    .host_track_in_flight   (host_track_in_flight),
    .valid_set              (valid_set),
    .valid_clear            (valid_clear),
    .host_state_write       (host_state_write),
    .command_track          (command_track),
    .scan_read_request      (scan_read_request),
    .scan_read_track        (scan_read_track),
    .scan_read_grant        (scan_read_grant),
    .state_read_scan        (state_read_scan),
    .state_read_data        (state_read_data),
    .late_write_request     (late_write_request),
    .late_write_track       (late_write_track),
    .late_write_data        (late_write_data),
    .late_write_grant       (late_write_grant),
    .commit_valid           (commit_valid),
    .commit_track           (commit_track),
    .commit_lane            (commit_lane),
    .slot_busy              (slot_busy),
    .slot_owner             (slot_owner),
    .slot_cancel            (slot_cancel),
    .res_ready              (res_ready),
    .writeback_done         (writeback_done),
    .clk_en                 (clk_en),
    .lane_busy              (lane_busy),
    .missed_count_increment (missed_count_increment)
  );

  trk_track_table #(
    .N_LANES (N_LANES)
  ) u_track_table (
    .clk                     (clk_core),
    .scan_en                 (scan_en_core),
    .rst_core_n              (rst_core_n),
    .host_cmd_valid          (host_cmd_valid),
    .host_cmd                (host_cmd),
    .host_track              (host_track),
    .host_write_data         (host_write_data),
    .host_cmd_busy           (host_cmd_busy),
    .host_read_done          (host_read_done),
    .host_read_state         (host_read_state),
    .host_read_history       (host_read_history),
    .host_refused            (host_refused),
    .valid_set               (valid_set),
    .valid_clear             (valid_clear),
    .host_state_write        (host_state_write),
    .command_track           (command_track),
    .commit_valid            (commit_valid),
    .commit_track            (commit_track),
    .slot_busy               (slot_busy),
    .slot_owner              (slot_owner),
    .scan_read_request       (scan_read_request),
    .scan_read_track         (scan_read_track),
    .scan_read_grant         (scan_read_grant),
    .late_write_request      (late_write_request),
    .late_write_track        (late_write_track),
    .late_write_data         (late_write_data),
    .late_write_grant        (late_write_grant),
    .writeback_read_request  (writeback_read_request),
    .writeback_write_request (writeback_write_request),
    .writeback_track         (writeback_track),
    .writeback_state_data    (writeback_state_data),
    .writeback_history_data  (writeback_history_data),
    .writeback_grant         (writeback_grant),
    .state_read_scan         (state_read_scan),
    .state_read_writeback    (state_read_writeback),
    .state_read_data         (state_read_data),
    .history_read_data       (history_read_data)
  );

  trk_predictor #(
    .N_LANES (N_LANES)
  ) u_predictor (
    .clk                     (clk_core),
    .scan_en                 (scan_en_core),
    .rst_core_n              (rst_core_n),
    .rst_check_n             (rst_core_async_n),
    .sample_reset            (sample_reset),
    .cfg_burst_len           (cfg_burst_len),
    .cfg_sync_thresh         (cfg_sync_thresh),
    .pps_seen                (pps_seen),
    .pps_count               (pps_count),
    .pps_time                (pps_time),
    .commit_valid            (commit_valid),
    .commit_lane             (commit_lane),
    .slot_owner              (slot_owner),
    .slot_cancel             (slot_cancel),
    .state_read_writeback    (state_read_writeback),
    .state_read_data         (state_read_data),
    .history_read_data       (history_read_data),
    .load_valid              (load_valid),
    .load_freq               (load_freq),
    .load_rate               (load_rate),
    .load_phase              (load_phase),
    .load_start              (load_start),
    .res_valid               (res_valid),
    .res_freq                (res_freq),
    .res_phase               (res_phase),
    .res_peak_mag            (res_peak_mag),
    .res_peak_index          (res_peak_index),
    .res_ready               (res_ready),
    .writeback_read_request  (writeback_read_request),
    .writeback_write_request (writeback_write_request),
    .writeback_track         (writeback_track),
    .writeback_state_data    (writeback_state_data),
    .writeback_history_data  (writeback_history_data),
    .writeback_grant         (writeback_grant),
    .writeback_done          (writeback_done),
    .record_valid            (record_valid),
    .record_data             (record_data)
  );

  trk_fll #(
    .N_LANES (N_LANES)
  ) u_fll (
    .clk            (clk_core),
    .scan_en        (scan_en_core),
    .rst_core_n     (rst_core_async_n),
    .sample_reset   (sample_reset),
    .cfg_fll        (cfg_fll),
    .fll_req        (fll_req),
    .fll_mode       (fll_mode),
    .fll_first      (fll_first),
    .fll_dump_i     (fll_dump_i),
    .fll_dump_q     (fll_dump_q),
    .fll_ack        (fll_ack),
    .fll_corr_valid (fll_corr_valid),
    .fll_corr_freq  (fll_corr_freq),
    .fll_corr_rate  (fll_corr_rate)
  );

  // Chain segment k of every lane
  assign scan_chain[0] = scan_in_core;

  for (genvar i = 0; i < N_LANES; i++) begin : gen_lane
    trk_lane u_lane (
      .clk            (clk_core),
      .rst_n          (rst_lane_n),
      .clk_en         (clk_en[i]),
      .scan_en        (scan_en_core),
      .scan_in        (scan_chain[i]),
      .scan_out       (scan_chain[i + 1]),
      .sample_valid   (sample_valid),
      .sample_i       (sample_i),
      .sample_q       (sample_q),
      .sample_time    (sample_time),
      .load_valid     (load_valid[i]),
      .load_freq      (load_freq),
      .load_rate      (load_rate),
      .load_phase     (load_phase),
      .load_start     (load_start),
      .load_burst_len (cfg_burst_len),
      .load_pilot_len (cfg_pilot_len),
      .load_decim     (cfg_decim),
      .load_dump      (cfg_dump),
      .load_sync_word (cfg_sync_word),
      .fll_req        (fll_req[i]),
      .fll_mode       (fll_mode[i]),
      .fll_first      (fll_first[i]),
      .fll_dump_i     (fll_dump_i[i]),
      .fll_dump_q     (fll_dump_q[i]),
      .fll_ack        (fll_ack[i]),
      .fll_corr_valid (fll_corr_valid[i]),
      .fll_corr_freq  (fll_corr_freq),
      .fll_corr_rate  (fll_corr_rate),
      .res_valid      (res_valid[i]),
      .res_freq       (res_freq[i]),
      .res_phase      (res_phase[i]),
      .res_peak_mag   (res_peak_mag[i]),
      .res_peak_index (res_peak_index[i]),
      .res_ready      (res_ready[i]),
      .busy           ()
    );
  end

  assign scan_out_core = scan_chain[N_LANES];

  // Connect the signal pads
  trk_pad_in u_pad_samp_clk (
    .pad  (samp_clk),
    .core (samp_clk_core)
  );

  trk_pad_in u_pad_samp_i_0 (
    .pad  (samp_i[0]),
    .core (samp_i_core[0])
  );

  trk_pad_in u_pad_samp_i_1 (
    .pad  (samp_i[1]),
    .core (samp_i_core[1])
  );

  trk_pad_in u_pad_samp_i_2 (
    .pad  (samp_i[2]),
    .core (samp_i_core[2])
  );

  trk_pad_in u_pad_samp_i_3 (
    .pad  (samp_i[3]),
    .core (samp_i_core[3])
  );

  trk_pad_in u_pad_samp_i_4 (
    .pad  (samp_i[4]),
    .core (samp_i_core[4])
  );

  trk_pad_in u_pad_samp_i_5 (
    .pad  (samp_i[5]),
    .core (samp_i_core[5])
  );

  trk_pad_in u_pad_samp_q_0 (
    .pad  (samp_q[0]),
    .core (samp_q_core[0])
  );

  trk_pad_in u_pad_samp_q_1 (
    .pad  (samp_q[1]),
    .core (samp_q_core[1])
  );

  trk_pad_in u_pad_samp_q_2 (
    .pad  (samp_q[2]),
    .core (samp_q_core[2])
  );

  trk_pad_in u_pad_samp_q_3 (
    .pad  (samp_q[3]),
    .core (samp_q_core[3])
  );

  trk_pad_in u_pad_samp_q_4 (
    .pad  (samp_q[4]),
    .core (samp_q_core[4])
  );

  trk_pad_in u_pad_samp_q_5 (
    .pad  (samp_q[5]),
    .core (samp_q_core[5])
  );

  trk_pad_in u_pad_samp_ovf (
    .pad  (samp_ovf),
    .core (samp_ovf_core)
  );

  trk_pad_in u_pad_clk (
    .pad  (clk),
    .core (clk_core)
  );

  trk_pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  trk_pad_in u_pad_pps (
    .pad  (pps),
    .core (pps_core)
  );

  trk_pad_in u_pad_spi_sclk (
    .pad  (spi_sclk),
    .core (spi_sclk_core)
  );

  trk_pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_core)
  );

  trk_pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_core)
  );

  trk_pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  trk_pad_in u_pad_scan_mode (
    .pad  (scan_mode),
    .core (scan_mode_core)
  );

  trk_pad_in u_pad_scan_in_0 (
    .pad  (scan_in[0]),
    .core (scan_in_core[0])
  );

  trk_pad_in u_pad_scan_in_1 (
    .pad  (scan_in[1]),
    .core (scan_in_core[1])
  );

  trk_pad_in u_pad_scan_in_2 (
    .pad  (scan_in[2]),
    .core (scan_in_core[2])
  );

  trk_pad_in u_pad_scan_in_3 (
    .pad  (scan_in[3]),
    .core (scan_in_core[3])
  );

  trk_pad_out u_pad_spi_miso (
    .core (spi_miso_core),
    .pad  (spi_miso)
  );

  trk_pad_out u_pad_irq (
    .core (irq_core),
    .pad  (irq)
  );

  trk_pad_out u_pad_status_0 (
    .core (status_core[0]),
    .pad  (status[0])
  );

  trk_pad_out u_pad_status_1 (
    .core (status_core[1]),
    .pad  (status[1])
  );

  trk_pad_out u_pad_scan_out_0 (
    .core (scan_out_core[0]),
    .pad  (scan_out[0])
  );

  trk_pad_out u_pad_scan_out_1 (
    .core (scan_out_core[1]),
    .pad  (scan_out[1])
  );

  trk_pad_out u_pad_scan_out_2 (
    .core (scan_out_core[2]),
    .pad  (scan_out[2])
  );

  trk_pad_out u_pad_scan_out_3 (
    .core (scan_out_core[3]),
    .pad  (scan_out[3])
  );

  // Place the supply pads
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b0)) u_pad_vdd_0 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b0)) u_pad_vdd_1 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b0)) u_pad_vdd_2 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b0)) u_pad_vdd_3 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b0)) u_pad_vdd_4 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b0)) u_pad_vdd_5 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b0)) u_pad_vdd_6 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b1)) u_pad_vss_0 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b1)) u_pad_vss_1 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b1)) u_pad_vss_2 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b1)) u_pad_vss_3 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b1)) u_pad_vss_4 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b1)) u_pad_vss_5 ();
  (* keep *) trk_pad_supply #(.IO(1'b0), .GROUND(1'b1)) u_pad_vss_6 ();
  (* keep *) trk_pad_supply #(.IO(1'b1), .GROUND(1'b0)) u_pad_iovdd_0 ();
  (* keep *) trk_pad_supply #(.IO(1'b1), .GROUND(1'b0)) u_pad_iovdd_1 ();
  (* keep *) trk_pad_supply #(.IO(1'b1), .GROUND(1'b0)) u_pad_iovdd_2 ();
  (* keep *) trk_pad_supply #(.IO(1'b1), .GROUND(1'b0)) u_pad_iovdd_3 ();
  (* keep *) trk_pad_supply #(.IO(1'b1), .GROUND(1'b1)) u_pad_iovss_0 ();
  (* keep *) trk_pad_supply #(.IO(1'b1), .GROUND(1'b1)) u_pad_iovss_1 ();
  (* keep *) trk_pad_supply #(.IO(1'b1), .GROUND(1'b1)) u_pad_iovss_2 ();
  (* keep *) trk_pad_supply #(.IO(1'b1), .GROUND(1'b1)) u_pad_iovss_3 ();

endmodule
