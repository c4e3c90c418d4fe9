// Sync-word correlator

module trk_sync_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [47:0] load_sync_word,
  input  logic        decimated_valid,
  input  logic [7:0]  decimated_i,
  input  logic [7:0]  decimated_q,
  output logic        busy,
  output logic [13:0] peak_magnitude,
  output logic [15:0] peak_index
);

  localparam int Taps = 96;
  localparam int Lanes = 3;
  localparam int Cycles = 8;

  logic [47:0]        sync_word;
  logic signed [6:0]  halved_i;
  logic signed [6:0]  halved_q;
  logic signed [5:0]  newest_i;
  logic signed [5:0]  newest_q;
  logic signed [5:0]  delay_i [Taps];
  logic signed [5:0]  delay_q [Taps];
  logic               active;
  logic [2:0]         cycle;
  logic               last_cycle;
  logic [12:0]        count;
  logic signed [13:0] sum_re;
  logic signed [13:0] sum_im;
  logic               sum_done;
  logic [12:0]        sum_index;
  logic [13:0]        magnitude;
  logic               magnitude_valid;
  logic               peak_seen;
  logic               delay_clk;

  logic signed [5:0]  table_i [Lanes][Cycles];
  logic signed [5:0]  table_q [Lanes][Cycles];
  logic               table_nonzero_a [Lanes][Cycles];
  logic               table_negative_a [Lanes][Cycles];
  logic               table_nonzero_b [Lanes][Cycles];
  logic               table_negative_b [Lanes][Cycles];
  logic               table_valid [Lanes][Cycles];
  logic signed [7:0]  term_re [Lanes];
  logic signed [7:0]  term_im [Lanes];
  logic signed [7:0]  end_re;
  logic signed [7:0]  end_im;
  logic signed [13:0] inner_re;
  logic signed [13:0] inner_im;
  logic signed [13:0] absolute_re;
  logic signed [13:0] absolute_im;

  // Scale a sample by -1, 0 or +1
  function automatic logic signed [7:0] scaled(input logic signed [5:0] value, input logic nonzero, input logic negative);
    if (!nonzero) begin
      scaled = 8'sd0;
    end else if (negative) begin
      scaled = -value;
    end else begin
      scaled = value;
    end
  endfunction

  // Quantize to 6 bits
  assign halved_i = $signed(decimated_i) >>> 1;
  assign halved_q = $signed(decimated_q) >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_i <= '0;
      newest_q <= '0;
    end else if (decimated_valid) begin
      newest_i <= (halved_i > 7'sd31) ? 6'sd31 : (halved_i < -7'sd32) ? -6'sd32 : halved_i[5:0];
      newest_q <= (halved_q > 7'sd31) ? 6'sd31 : (halved_q < -7'sd32) ? -6'sd32 : halved_q[5:0];
    end
  end

  // Sequence eight cycles per decimated sample
  assign last_cycle = active && (cycle == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_word <= '0;
      active <= 1'b0;
      cycle <= '0;
      count <= '0;
    end else if (clear) begin
      sync_word <= load_sync_word;
      active <= 1'b0;
      cycle <= '0;
      count <= '0;
    end else begin
      if (decimated_valid) begin
        active <= 1'b1;
        cycle <= '0;
      end else if (active) begin
        active <= !last_cycle;
        cycle <= cycle + 3'd1;
      end
      if (last_cycle) begin
        count <= count + 13'd1;
      end
    end
  end

  // Gate the delay-line clock
  //
  // The line shifts once per decimated sample. Its own gate replaces 1,152
  // hold multiplexers, and scan_en keeps it clocked in shift.
  trk_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (last_cycle),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  // Shift the delay line once the update has read it
  always_ff @(posedge delay_clk) begin
    delay_i[0] <= newest_i;
    delay_q[0] <= newest_q;
    for (int tap = 1; tap < Taps; tap++) begin
      delay_i[tap] <= delay_i[tap - 1];
      delay_q[tap] <= delay_q[tap - 1];
    end
  end

  // Select the tap and coefficient of boundary k = 3 cycle + lane
  //
  // C_j - C_(j-1) is conj(c_23) q_j - conj(c_0) q_(j-96) plus, for k = 0 to 22,
  // (conj(c_k) - conj(c_(k+1))) q_(j-92+4k). Only these 25 terms are read. Terms
  // older than the burst are masked, so the delay line needs no clearing.
  always_comb begin
    for (int lane = 0; lane < Lanes; lane++) begin
      for (int step = 0; step < Cycles; step++) begin
        int symbol;
        int age;
        symbol = 3 * step + lane;
        age = 92 - 4 * symbol;
        if (symbol < 23) begin
          table_i[lane][step] = delay_i[age - 1];
          table_q[lane][step] = delay_q[age - 1];
          table_nonzero_a[lane][step] = sync_word[2 * symbol] ^ sync_word[2 * symbol + 2];
          table_negative_a[lane][step] = sync_word[2 * symbol];
          table_nonzero_b[lane][step] = sync_word[2 * symbol + 1] ^ sync_word[2 * symbol + 3];
          table_negative_b[lane][step] = sync_word[2 * symbol + 1];
          table_valid[lane][step] = (count >= 13'(age));
        end else begin
          table_i[lane][step] = '0;
          table_q[lane][step] = '0;
          table_nonzero_a[lane][step] = 1'b0;
          table_negative_a[lane][step] = 1'b0;
          table_nonzero_b[lane][step] = 1'b0;
          table_negative_b[lane][step] = 1'b0;
          table_valid[lane][step] = 1'b0;
        end
      end
    end
  end

  // Form the boundary terms, doubled below
  always_comb begin
    for (int lane = 0; lane < Lanes; lane++) begin
      logic signed [5:0] tap_i;
      logic signed [5:0] tap_q;
      logic nonzero_a;
      logic nonzero_b;
      tap_i = table_i[lane][cycle];
      tap_q = table_q[lane][cycle];
      nonzero_a = table_nonzero_a[lane][cycle] & table_valid[lane][cycle];
      nonzero_b = table_nonzero_b[lane][cycle] & table_valid[lane][cycle];
      term_re[lane] = scaled(tap_i, nonzero_a, table_negative_a[lane][cycle]) + scaled(tap_q, nonzero_b, table_negative_b[lane][cycle]);
      term_im[lane] = scaled(tap_q, nonzero_a, table_negative_a[lane][cycle]) + scaled(tap_i, nonzero_b, !table_negative_b[lane][cycle]);
    end
  end

  // Form the end terms, the newest sample in cycle 0 and the leaving one in cycle 1
  always_comb begin
    if (cycle == 3'd0) begin
      end_re = scaled(newest_i, 1'b1, sync_word[46]) + scaled(newest_q, 1'b1, sync_word[47]);
      end_im = scaled(newest_q, 1'b1, sync_word[46]) + scaled(newest_i, 1'b1, !sync_word[47]);
    end else if (cycle == 3'd1 && count >= 13'd96) begin
      end_re = scaled(delay_i[Taps - 1], 1'b1, !sync_word[0]) + scaled(delay_q[Taps - 1], 1'b1, !sync_word[1]);
      end_im = scaled(delay_q[Taps - 1], 1'b1, !sync_word[0]) + scaled(delay_i[Taps - 1], 1'b1, sync_word[1]);
    end else begin
      end_re = 8'sd0;
      end_im = 8'sd0;
    end
  end

  // Accumulate C_j
  //
  // The running sum may wrap within the eight cycles. It is exact modulo 2^14, and
  // every finished C_j fits, so the wrap never shows.
  assign inner_re = term_re[0] + term_re[1] + term_re[2];
  assign inner_im = term_im[0] + term_im[1] + term_im[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_done <= 1'b0;
      sum_index <= '0;
    end else if (clear) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_done <= 1'b0;
    end else begin
      if (active) begin
        sum_re <= sum_re + (inner_re <<< 1) + end_re;
        sum_im <= sum_im + (inner_im <<< 1) + end_im;
      end
      sum_done <= last_cycle;
      if (last_cycle) begin
        sum_index <= count;
      end
    end
  end

  // Take the magnitude of C_j
  assign absolute_re = sum_re[13] ? -sum_re : sum_re;
  assign absolute_im = sum_im[13] ? -sum_im : sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      magnitude_valid <= 1'b0;
    end else if (clear) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude <= absolute_re + absolute_im;
      magnitude_valid <= sum_done && (sum_index >= 13'd95);
    end
  end

  // Keep the first largest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_magnitude <= '0;
      peak_index <= '0;
      peak_seen <= 1'b0;
    end else if (clear) begin
      peak_magnitude <= '0;
      peak_index <= '0;
      peak_seen <= 1'b0;
    end else if (magnitude_valid && (!peak_seen || magnitude > peak_magnitude)) begin
      peak_magnitude <= magnitude;
      peak_index <= {3'd0, sum_index};
      peak_seen <= 1'b1;
    end
  end

  assign busy = active | sum_done | magnitude_valid;

  // Check the decimated sample spacing
  always @(posedge clk) begin
    if (rst_n) begin
      correlator_in_time: assert (!(decimated_valid && active && !last_cycle))
        else $error("decimated sample arrived before the correlator finished the last one");
    end
  end

endmodule
