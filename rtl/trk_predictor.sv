// Frequency predictor and write-back

module trk_predictor #(
  parameter int N_LANES = 4
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     rst_core_n,
  input  logic                     rst_check_n,
  input  logic                     sample_reset,
  input  logic [15:0]              cfg_burst_len,
  input  logic [13:0]              cfg_sync_thresh,
  input  logic                     pps_seen,
  input  logic [15:0]              pps_count,
  input  logic [31:0]              pps_time,

  input  logic                     commit_valid,
  input  logic [2:0]               commit_lane,
  input  logic [N_LANES-1:0][7:0]  slot_owner,
  input  logic [N_LANES-1:0]       slot_cancel,
  input  logic                     state_read_writeback,
  input  logic [191:0]             state_read_data,
  input  logic [95:0]              history_read_data,

  output logic [N_LANES-1:0]       load_valid,
  output logic [59:0]              load_freq,
  output logic [23:0]              load_rate,
  output logic [15:0]              load_phase,
  output logic [15:0]              load_start,

  input  logic [N_LANES-1:0]       res_valid,
  input  logic [N_LANES-1:0][59:0] res_freq,
  input  logic [N_LANES-1:0][15:0] res_phase,
  input  logic [N_LANES-1:0][13:0] res_peak_mag,
  input  logic [N_LANES-1:0][15:0] res_peak_index,
  output logic [N_LANES-1:0]       res_ready,

  output logic                     writeback_read_request,
  output logic                     writeback_write_request,
  output logic [7:0]               writeback_track,
  output logic [191:0]             writeback_state_data,
  output logic [95:0]              writeback_history_data,
  input  logic                     writeback_grant,
  output logic [N_LANES-1:0]       writeback_done,

  output logic                     record_valid,
  output logic [127:0]             record_data
);

  localparam int LANE_BITS = $clog2(N_LANES);

  // Slot-start load path, edges 1 to 7

  logic                      load1_valid;
  logic [2:0]                load1_lane;
  logic                      load2_valid;
  logic [2:0]                load2_lane;
  logic                      load3_valid;
  logic [2:0]                load3_lane;
  logic [59:0]               load3_freq;
  logic signed [23:0]        load3_rate;
  logic [23:0]               load3_elapsed;
  logic [15:0]               load3_phase;
  logic [15:0]               load3_start;
  logic [31:0]               load_span;
  logic                      load4_valid;
  logic [2:0]                load4_lane;
  logic [59:0]               load4_freq;
  logic [23:0]               load4_rate;
  logic [15:0]               load4_phase;
  logic [15:0]               load4_start;
  logic signed [32:0]        partial_low;
  logic signed [32:0]        partial_middle;
  logic signed [32:0]        partial_high;
  logic signed [31:0]        load4_low;
  logic signed [31:0]        load4_middle;
  logic signed [31:0]        load4_high;
  logic                      load5_valid;
  logic [2:0]                load5_lane;
  logic [59:0]               load5_freq;
  logic [23:0]               load5_rate;
  logic [15:0]               load5_phase;
  logic [15:0]               load5_start;
  logic signed [39:0]        load5_low;
  logic signed [31:0]        load5_high;
  logic                      load6_valid;
  logic [2:0]                load6_lane;
  logic [59:0]               load6_freq;
  logic [23:0]               load6_rate;
  logic [15:0]               load6_phase;
  logic [15:0]               load6_start;
  logic signed [47:0]        load6_product;
  logic [N_LANES-1:0][15:0]  lane_burst_len;
  logic                      load3_clk;
  logic                      load4_clk;
  logic                      load5_clk;
  logic                      load6_clk;
  logic                      load_clk;

  // Take the track state from the read-data registers
  assign load_span = state_read_data[191:160] - state_read_data[159:128];

  // Step the valid bits and the early lane numbers
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load1_valid <= 1'b0;
      load1_lane <= '0;
      load2_valid <= 1'b0;
      load2_lane <= '0;
      load3_valid <= 1'b0;
      load4_valid <= 1'b0;
      load5_valid <= 1'b0;
      load6_valid <= 1'b0;
    end else begin
      load1_valid <= commit_valid && !sample_reset;
      load1_lane <= commit_lane;
      load2_valid <= load1_valid && !sample_reset;
      load2_lane <= load1_lane;
      load3_valid <= load2_valid && !sample_reset;
      load4_valid <= load3_valid && !sample_reset;
      load5_valid <= load4_valid && !sample_reset;
      load6_valid <= load5_valid && !sample_reset;
    end
  end

  // Gate each stage on the valid bit ahead of it
  // A stage's data is used only under its own valid bit, so it holds between loads.
  trk_clock_gate u_load3_gate (
    .clk         (clk),
    .enable      (load2_valid || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (load3_clk)
  );

  always_ff @(posedge load3_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load3_lane <= '0;
      load3_freq <= '0;
      load3_rate <= '0;
      load3_elapsed <= '0;
      load3_phase <= '0;
      load3_start <= '0;
    end else begin
      load3_lane <= load2_lane;
      load3_freq <= state_read_data[59:0];
      load3_rate <= state_read_data[87:64];
      load3_elapsed <= load_span[31:8];
      load3_phase <= state_read_data[127:112];
      load3_start <= state_read_data[175:160];
    end
  end

  // Multiply rate by elapsed time in three stages
  assign partial_low = load3_rate * signed'({1'b0, load3_elapsed[7:0]});
  assign partial_middle = load3_rate * signed'({1'b0, load3_elapsed[15:8]});
  assign partial_high = load3_rate * signed'({1'b0, load3_elapsed[23:16]});

  trk_clock_gate u_load4_gate (
    .clk         (clk),
    .enable      (load3_valid || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (load4_clk)
  );

  always_ff @(posedge load4_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load4_lane <= '0;
      load4_freq <= '0;
      load4_rate <= '0;
      load4_phase <= '0;
      load4_start <= '0;
      load4_low <= '0;
      load4_middle <= '0;
      load4_high <= '0;
    end else begin
      load4_lane <= load3_lane;
      load4_freq <= load3_freq;
      load4_rate <= load3_rate;
      load4_phase <= load3_phase;
      load4_start <= load3_start;
      load4_low <= 32'(partial_low);
      load4_middle <= 32'(partial_middle);
      load4_high <= 32'(partial_high);
    end
  end

  trk_clock_gate u_load5_gate (
    .clk         (clk),
    .enable      (load4_valid || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (load5_clk)
  );

  always_ff @(posedge load5_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load5_lane <= '0;
      load5_freq <= '0;
      load5_rate <= '0;
      load5_phase <= '0;
      load5_start <= '0;
      load5_low <= '0;
      load5_high <= '0;
    end else begin
      load5_lane <= load4_lane;
      load5_freq <= load4_freq;
      load5_rate <= load4_rate;
      load5_phase <= load4_phase;
      load5_start <= load4_start;
      load5_low <= 40'(load4_low) + (40'(load4_middle) <<< 8);
      load5_high <= load4_high;
    end
  end

  trk_clock_gate u_load6_gate (
    .clk         (clk),
    .enable      (load5_valid || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (load6_clk)
  );

  always_ff @(posedge load6_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load6_lane <= '0;
      load6_freq <= '0;
      load6_rate <= '0;
      load6_phase <= '0;
      load6_start <= '0;
      load6_product <= '0;
    end else begin
      load6_lane <= load5_lane;
      load6_freq <= load5_freq;
      load6_rate <= load5_rate;
      load6_phase <= load5_phase;
      load6_start <= load5_start;
      load6_product <= 48'(load5_low) + (48'(load5_high) <<< 16);
    end
  end

  // Select the lane to load
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load_valid <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        load_valid[lane] <= load6_valid && !sample_reset && load6_lane == 3'(lane);
      end
    end
  end

  // Add the carried frequency next to the lanes
  // The lanes take these words only under load_valid, so they hold between loads.
  trk_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load6_valid || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load_freq <= '0;
      load_rate <= '0;
      load_phase <= '0;
      load_start <= '0;
    end else begin
      load_freq <= load6_freq + {52'(load6_product), 8'd0};
      load_rate <= load6_rate;
      load_phase <= load6_phase;
      load_start <= load6_start;
    end
  end

  // Keep the burst length that each lane took at its load
  for (genvar lane = 0; lane < N_LANES; lane++) begin : gen_burst_len
    logic        burst_len_clk;
    logic [15:0] burst_len_taken;

    trk_clock_gate u_burst_len_gate (
      .clk         (clk),
      .enable      (load_valid[lane] || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (burst_len_clk)
    );

    always_ff @(posedge burst_len_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        burst_len_taken <= '0;
      end else begin
        burst_len_taken <= cfg_burst_len;
      end
    end

    assign lane_burst_len[lane] = burst_len_taken;
  end

  // Check that every slot start loads its lane at edge 8
  // The commit is sampled one edge after edge 0, hence a distance of 7. A sample-path reset written over SPI
  // lasts far longer than the pipeline, so disabling the check while it is set covers every aborted load. The
  // core reset asserted at once also disables it, so that it never judges the edges before the synchronized
  // reset arrives.
  for (genvar lane = 0; lane < N_LANES; lane++) begin : gen_load_check
    assert property (@(posedge clk) disable iff (!rst_check_n || !rst_core_n || sample_reset)
      $past(commit_valid && commit_lane == 3'(lane), 7) |-> load_valid[lane]);
    assert property (@(posedge clk) disable iff (!rst_check_n || !rst_core_n || sample_reset)
      load_valid[lane] |-> $past(commit_valid && commit_lane == 3'(lane), 7));
  end

  // Burst-end write-back

  typedef enum logic [3:0] {
    WB_IDLE,
    WB_READ,
    WB_WAIT,
    WB_ENTRIES,
    WB_KEEP,
    WB_TOTALS,
    WB_SQUARES,
    WB_CROSS,
    WB_SIGN,
    WB_CHECK,
    WB_DIVIDE,
    WB_WRITE
  } writeback_state_t;

  writeback_state_t          state;
  logic [4:0]                step;
  logic [1:0]                entry;
  logic                      result_found;
  logic [LANE_BITS-1:0]      result_lane;
  logic [LANE_BITS-1:0]      writeback_lane;
  logic [59:0]               freq_end;
  logic [15:0]               phase_end;
  logic [13:0]               peak_mag;
  logic [15:0]               peak_index;
  logic                      sync_ok;
  logic [15:0]               burst_len;
  logic [31:0]               start;
  logic [31:0]               end_time;
  logic [31:0]               next_time;
  logic [31:0]               span;
  logic [23:0]               interval;
  logic [23:0]               rate_old;
  logic [2:0]                points_old;
  logic signed [60:0]        freq_change;
  logic signed [26:0]        a0_wide;
  logic signed [17:0]        history_a [2];
  logic [13:0]               history_b [2];
  logic signed [17:0]        entry_a [3];
  logic [13:0]               entry_b [3];
  logic [2:0]                entry_saturated;
  logic signed [18:0]        sum_a [2];
  logic [14:0]               sum_b [2];
  logic [1:0]                kept;
  logic [2:0]                points_new;
  logic [15:0]               total_b;
  logic signed [19:0]        total_a;
  logic [1:0]                scaled_entry;
  logic [13:0]               selected_b;
  logic signed [17:0]        selected_a;
  logic [15:0]               scaled_b;
  logic signed [19:0]        scaled_a;
  logic [15:0]               multiplier;
  logic [31:0]               addend_b;
  logic signed [37:0]        addend_a;
  logic [31:0]               denominator;
  logic signed [37:0]        numerator;
  logic                      negative;
  logic                      fit_ok;
  logic                      overflow;
  logic [31:0]               remainder;
  logic [22:0]               quotient;
  logic [33:0]               trial;
  logic [23:0]               rate_new;
  logic                      cancelled;
  logic                      result_load;
  logic                      result_clk;
  logic                      old_state_load;
  logic                      old_state_clk;
  logic                      multiply_load;
  logic                      multiply_clk;
  logic                      sum_load;
  logic                      denominator_clk;
  logic                      numerator_clk;
  logic                      divide_load;
  logic                      divide_clk;

  // Accept the lowest lane with a result
  always_comb begin
    result_found = 1'b0;
    result_lane = '0;
    for (int index = N_LANES - 1; index >= 0; index--) begin
      if (res_valid[index]) begin
        result_found = 1'b1;
        result_lane = LANE_BITS'(index);
      end
    end
  end

  // Form the newest offsets from the old state
  assign freq_change = 61'(signed'(state_read_data[59:0])) - 61'(signed'(freq_end));
  assign a0_wide = freq_change[60:34];
  assign span = state_read_data[191:160] + 32'(burst_len) - state_read_data[159:128];
  assign end_time = start + 32'(burst_len);
  assign next_time = start + {4'd0, interval, 4'd0};
  assign total_b = 16'(entry_b[0]) + 16'(entry_b[1]) + 16'(entry_b[2]);
  assign total_a = 20'(entry_a[0]) + 20'(entry_a[1]) + 20'(entry_a[2]);

  for (genvar index = 0; index < 2; index++) begin : gen_entry_sum
    assign sum_a[index] = 19'(history_a[index]) + 19'(entry_a[0]);
    assign sum_b[index] = 15'(history_b[index]) + 15'(entry_b[0]);
  end

  // Keep min(points, 3) entries, cut at the first saturated one
  always_comb begin
    if (points_old == 3'd0 || entry_saturated[0]) begin
      kept = 2'd0;
    end else if (points_old == 3'd1 || entry_saturated[1]) begin
      kept = 2'd1;
    end else if (points_old == 3'd2 || entry_saturated[2]) begin
      kept = 2'd2;
    end else begin
      kept = 2'd3;
    end
  end

  // Scale the next entry by n as it is loaded
  assign scaled_entry = state == WB_TOTALS || entry == 2'd2 ? 2'd0 : entry + 2'd1;
  always_comb begin
    case (scaled_entry)
      2'd1: begin
        selected_b = entry_b[1];
        selected_a = entry_a[1];
      end
      2'd2: begin
        selected_b = entry_b[2];
        selected_a = entry_a[2];
      end
      default: begin
        selected_b = entry_b[0];
        selected_a = entry_a[0];
      end
    endcase
  end

  always_comb begin
    case (points_new)
      3'd2: begin
        scaled_b = 16'(selected_b) << 1;
        scaled_a = 20'(selected_a) <<< 1;
      end
      3'd3: begin
        scaled_b = 16'(selected_b) + (16'(selected_b) << 1);
        scaled_a = 20'(selected_a) + (20'(selected_a) <<< 1);
      end
      3'd4: begin
        scaled_b = 16'(selected_b) << 2;
        scaled_a = 20'(selected_a) <<< 2;
      end
      default: begin
        scaled_b = 16'(selected_b);
        scaled_a = 20'(selected_a);
      end
    endcase
  end

  // Divide |num| * 2^21 by den, one quotient bit a step
  assign trial = {1'b0, remainder, quotient[22]} - {2'd0, denominator};

  // Fall back to the old rate without two points or with den = 0
  always_comb begin
    if (!fit_ok) begin
      rate_new = rate_old;
    end else if (overflow) begin
      rate_new = negative ? 24'h800000 : 24'h7fffff;
    end else if (negative) begin
      rate_new = -{1'b0, quotient};
    end else begin
      rate_new = {1'b0, quotient};
    end
  end

  assign cancelled = slot_cancel[writeback_lane];

  // Step the write-back sequence
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= WB_IDLE;
      step <= '0;
      entry <= '0;
      res_ready <= '0;
      points_new <= '0;
      negative <= 1'b0;
      fit_ok <= 1'b0;
      overflow <= 1'b0;
    end else begin
      res_ready <= '0;
      case (state)
        WB_IDLE: begin
          if (result_found && !sample_reset) begin
            res_ready[result_lane] <= 1'b1;
            state <= WB_READ;
          end
        end

        WB_READ: begin
          if (writeback_grant) begin
            state <= WB_WAIT;
          end
        end

        WB_WAIT: begin
          if (state_read_writeback) begin
            state <= WB_ENTRIES;
          end
        end

        WB_ENTRIES: begin
          state <= WB_KEEP;
        end

        WB_KEEP: begin
          points_new <= 3'd1 + 3'(kept);
          state <= WB_TOTALS;
        end

        WB_TOTALS: begin
          entry <= '0;
          step <= '0;
          state <= WB_SQUARES;
        end

        WB_SQUARES: begin
          if (step == 5'd13 && entry == 2'd2) begin
            step <= '0;
            state <= WB_CROSS;
          end else if (step == 5'd13) begin
            entry <= entry + 2'd1;
            step <= '0;
          end else begin
            step <= step + 5'd1;
          end
        end

        WB_CROSS: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            state <= WB_SIGN;
          end
        end

        WB_SIGN: begin
          negative <= numerator > 0;
          fit_ok <= points_new >= 3'd2 && denominator != '0;
          state <= WB_CHECK;
        end

        WB_CHECK: begin
          overflow <= numerator >= 38'({denominator, 2'd0});
          step <= '0;
          state <= WB_DIVIDE;
        end

        WB_DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd22) begin
            state <= WB_WRITE;
          end
        end

        WB_WRITE: begin
          if (cancelled || writeback_grant) begin
            state <= WB_IDLE;
          end
        end

        default: state <= WB_IDLE;
      endcase
    end
  end

  // Gate the lane result
  assign result_load = state == WB_IDLE && result_found && !sample_reset;

  trk_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writeback_lane <= '0;
      writeback_track <= '0;
      freq_end <= '0;
      phase_end <= '0;
      peak_mag <= '0;
      peak_index <= '0;
      sync_ok <= 1'b0;
      burst_len <= '0;
    end else begin
      writeback_lane <= result_lane;
      writeback_track <= slot_owner[result_lane];
      freq_end <= res_freq[result_lane];
      phase_end <= res_phase[result_lane];
      peak_mag <= res_peak_mag[result_lane];
      peak_index <= res_peak_index[result_lane];
      sync_ok <= res_peak_mag[result_lane] >= cfg_sync_thresh;
      burst_len <= lane_burst_len[result_lane];
    end
  end

  // Gate the old state and history
  assign old_state_load = state == WB_WAIT && state_read_writeback;

  trk_clock_gate u_old_state_gate (
    .clk         (clk),
    .enable      (old_state_load || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (old_state_clk)
  );

  always_ff @(posedge old_state_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start <= '0;
      interval <= '0;
      rate_old <= '0;
      points_old <= '0;
      history_a <= '{default: '0};
      history_b <= '{default: '0};
    end else begin
      start <= state_read_data[191:160];
      interval <= state_read_data[111:88];
      rate_old <= state_read_data[87:64];
      points_old <= state_read_data[62:60];
      for (int index = 0; index < 2; index++) begin
        history_a[index] <= history_read_data[32 * index + 14 +: 18];
        history_b[index] <= history_read_data[32 * index +: 14];
      end
    end
  end

  // Gate each entry on its load and its clear
  // An entry that is not kept is cleared with its saturation bit, which is not read again before its next load.
  for (genvar index = 0; index < 3; index++) begin : gen_entry
    logic                entry_load;
    logic                entry_clk;
    logic signed [17:0]  entry_a_next;
    logic [13:0]         entry_b_next;
    logic                entry_saturated_next;
    logic signed [17:0]  taken_a;
    logic [13:0]         taken_b;
    logic                taken_saturated;

    // Form the entry from the newest point or the moved history
    if (index == 0) begin : gen_newest
      assign entry_load = old_state_load || (state == WB_KEEP && kept == 2'd0);
      assign entry_a_next = saturate_a(a0_wide);
      assign entry_b_next = span[31:27] != '0 ? 14'h3fff : span[26:13];
      assign entry_saturated_next = a0_wide != 27'(saturate_a(a0_wide)) || span[31:27] != '0;
    end else begin : gen_moved
      assign entry_load = state == WB_ENTRIES || (state == WB_KEEP && kept <= 2'(index));
      assign entry_a_next = saturate_a(27'(sum_a[index - 1]));
      assign entry_b_next = sum_b[index - 1][14] ? 14'h3fff : sum_b[index - 1][13:0];
      assign entry_saturated_next = sum_a[index - 1][18] != sum_a[index - 1][17] || sum_b[index - 1][14];
    end

    trk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        taken_a <= '0;
        taken_b <= '0;
        taken_saturated <= 1'b0;
      end else if (state == WB_KEEP) begin
        taken_a <= '0;
        taken_b <= '0;
        taken_saturated <= 1'b0;
      end else begin
        taken_a <= entry_a_next;
        taken_b <= entry_b_next;
        taken_saturated <= entry_saturated_next;
      end
    end

    assign entry_a[index] = taken_a;
    assign entry_b[index] = taken_b;
    assign entry_saturated[index] = taken_saturated;
  end

  // Gate the multiplier and its addends
  assign multiply_load = state == WB_TOTALS || state == WB_SQUARES || state == WB_CROSS;

  trk_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_load || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      multiplier <= '0;
      addend_b <= '0;
      addend_a <= '0;
    end else if (state == WB_TOTALS) begin
      multiplier <= 16'(entry_b[0]);
      addend_b <= 32'(scaled_b);
      addend_a <= 38'(scaled_a);
    end else if (state == WB_SQUARES && step == 5'd13 && entry == 2'd2) begin
      multiplier <= total_b;
      addend_b <= 32'(total_b);
      addend_a <= 38'(total_a);
    end else if (state == WB_SQUARES && step == 5'd13) begin
      multiplier <= 16'(selected_b);
      addend_b <= 32'(scaled_b);
      addend_a <= 38'(scaled_a);
    end else begin
      multiplier <= multiplier >> 1;
      addend_b <= addend_b << 1;
      addend_a <= addend_a <<< 1;
    end
  end

  // Gate the sums on a set multiplier bit
  // Sum n * b * b and n * b * a over the entries, then subtract B * B and B * A,
  // so that the numerator holds -num.
  assign sum_load = state == WB_TOTALS || ((state == WB_SQUARES || state == WB_CROSS) && multiplier[0]);

  trk_clock_gate u_denominator_gate (
    .clk         (clk),
    .enable      (sum_load || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (denominator_clk)
  );

  always_ff @(posedge denominator_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      denominator <= '0;
    end else if (state == WB_TOTALS) begin
      denominator <= '0;
    end else if (state == WB_SQUARES) begin
      denominator <= denominator + addend_b;
    end else begin
      denominator <= denominator - addend_b;
    end
  end

  // Take |num| at the sign step
  trk_clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (sum_load || state == WB_SIGN || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (numerator_clk)
  );

  always_ff @(posedge numerator_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      numerator <= '0;
    end else if (state == WB_TOTALS) begin
      numerator <= '0;
    end else if (state == WB_SQUARES) begin
      numerator <= numerator + addend_a;
    end else if (state == WB_CROSS) begin
      numerator <= numerator - addend_a;
    end else begin
      numerator <= numerator < 0 ? -numerator : numerator;
    end
  end

  // Gate the divider
  assign divide_load = state == WB_CHECK || state == WB_DIVIDE;

  trk_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_load || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      remainder <= '0;
      quotient <= '0;
    end else if (state == WB_CHECK) begin
      remainder <= numerator[33:2];
      quotient <= {numerator[1:0], 21'd0};
    end else begin
      remainder <= trial[33] ? {remainder[30:0], quotient[22]} : trial[31:0];
      quotient <= {quotient[21:0], !trial[33]};
    end
  end

  // Drive the table requests
  assign writeback_read_request = state == WB_READ;
  assign writeback_write_request = state == WB_WRITE && !cancelled;
  assign writeback_state_data = {next_time, end_time, phase_end, interval, rate_new, sync_ok, points_new, freq_end};
  assign writeback_history_data = {entry_a[2], entry_b[2], entry_a[1], entry_b[1], entry_a[0], entry_b[0]};

  // Queue the record and free the slot as the write is taken
  assign record_valid = state == WB_WRITE && (cancelled || writeback_grant);
  assign record_data = {writeback_track, 3'(writeback_lane), sync_ok, cancelled, pps_seen, 2'd0, pps_count,
                        start - pps_time, freq_end[59:28], 2'd0, peak_mag, peak_index};

  always_comb begin
    writeback_done = '0;
    writeback_done[writeback_lane] = record_valid;
  end

  function automatic logic signed [17:0] saturate_a(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      saturate_a = 18'sd131071;
    end else if (value < -27'sd131072) begin
      saturate_a = -18'sd131072;
    end else begin
      saturate_a = value[17:0];
    end
  endfunction

endmodule
