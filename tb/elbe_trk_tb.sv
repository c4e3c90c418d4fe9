// Elbe-TRK chip testbench

`timescale 1ns / 1ps

module elbe_trk_tb;

  // Register addresses
  localparam bit [6:0] ADDR_ID          = 7'h00;
  localparam bit [6:0] ADDR_CTRL        = 7'h01;
  localparam bit [6:0] ADDR_STATUS      = 7'h02;
  localparam bit [6:0] ADDR_IRQ_STATUS  = 7'h03;
  localparam bit [6:0] ADDR_IRQ_ENABLE  = 7'h04;
  localparam bit [6:0] ADDR_IRQ_THRESH  = 7'h05;
  localparam bit [6:0] ADDR_BURST_LEN   = 7'h08;
  localparam bit [6:0] ADDR_PILOT_LEN   = 7'h09;
  localparam bit [6:0] ADDR_DSP_CFG     = 7'h0A;
  localparam bit [6:0] ADDR_SYNC_LO     = 7'h0B;
  localparam bit [6:0] ADDR_SYNC_HI     = 7'h0C;
  localparam bit [6:0] ADDR_SYNC_THRESH = 7'h0D;
  localparam bit [6:0] ADDR_FLL_CFG     = 7'h0E;
  localparam bit [6:0] ADDR_TIME        = 7'h10;
  localparam bit [6:0] ADDR_PPS_COUNT   = 7'h11;
  localparam bit [6:0] ADDR_PPS_TIME    = 7'h12;
  localparam bit [6:0] ADDR_MISSED      = 7'h13;
  localparam bit [6:0] ADDR_SAMPLE_ERR  = 7'h14;
  localparam bit [6:0] ADDR_MEAS_DROP   = 7'h15;
  localparam bit [6:0] ADDR_TRACK_SEL   = 7'h18;
  localparam bit [6:0] ADDR_TRACK_CMD   = 7'h19;
  localparam bit [6:0] ADDR_TRACK_W0    = 7'h1A;
  localparam bit [6:0] ADDR_TRACK_W4    = 7'h1E;
  localparam bit [6:0] ADDR_TRACK_W5    = 7'h1F;
  localparam bit [6:0] ADDR_HIST_W0     = 7'h20;
  localparam bit [6:0] ADDR_MEAS_POP    = 7'h28;
  localparam bit [6:0] ADDR_MEAS_W0     = 7'h29;
  localparam bit [6:0] ADDR_UNUSED      = 7'h7F;

  // Track commands
  localparam bit [31:0] CMD_READ  = 32'h1;
  localparam bit [31:0] CMD_WRITE = 32'h2;
  localparam bit [31:0] CMD_SET   = 32'h4;
  localparam bit [31:0] CMD_CLEAR = 32'h8;

  // Sample sources
  localparam int STREAM_ZERO    = 0;
  localparam int STREAM_CASE    = 1;
  localparam int STREAM_DC      = 2;
  localparam int STREAM_PATTERN = 3;
  localparam int STREAM_NOISE   = 4;

  // Case actions
  localparam int ACT_WRITE = 0;
  localparam int ACT_READ  = 1;
  localparam int ACT_PPS   = 2;
  localparam int ACT_DRAIN = 3;
  localparam int ACT_END   = 4;

  localparam int LEAD        = 1024;
  localparam int ID_UPPER    = 32'h4554_0100;
  localparam real SPI_HALF   = 25.0;
  localparam real SPI_GAP    = 400.0;
  localparam real RESET_MIN  = 100.0;
  localparam real FIRST_FRAME = 50.0;
  localparam real FREQ_WORD_HZ = 80.0e6 / 4294967296.0;
  localparam real PREDICTION_LIMIT_HZ = 64.0;

  // Chip pins
  logic       clk       = 1'b0;
  logic       samp_clk  = 1'b0;
  logic [5:0] samp_i    = '0;
  logic [5:0] samp_q    = '0;
  logic       samp_ovf  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       pps       = 1'b0;
  logic       spi_sclk  = 1'b0;
  logic       spi_cs_n  = 1'b0;
  logic       spi_mosi  = 1'b0;
  logic       scan_en   = 1'b0;
  logic       scan_mode = 1'b0;
  logic [3:0] scan_in   = '0;
  wire        spi_miso;
  wire        irq;
  wire  [1:0] status;
  wire  [3:0] scan_out;

  elbe_trk dut (
    .samp_clk  (samp_clk),
    .samp_i    (samp_i),
    .samp_q    (samp_q),
    .samp_ovf  (samp_ovf),
    .clk       (clk),
    .rst_n     (rst_n),
    .pps       (pps),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .status    (status),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name   = "";
  string case_root   = "tests/cases";
  int    seed        = 1;
  real   clk_period  = 7.518;
  real   samp_phase  = 3.0;
  bit    verbose     = 1'b0;
  int    error_count = 0;
  int    n_lanes     = 0;

  // Random numbers from a generator in the bench, so that every simulator draws the same
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] mix32(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // Progress and failures
  function automatic void say(string text);
    $display("[%0d ns] %s", $time, text);
  endfunction

  task automatic finish_run();
    if (error_count > 0) begin
      $display("[%0d ns] %0d check(s) failed", $time, error_count);
      $fatal(1, "BENCH FAIL %0d check(s) failed in test=%s", error_count, test_name);
    end
    say($sformatf("test=%s passed", test_name));
    $display("BENCH PASS");
    $finish;
  endtask

  bit abort_now = 1'b0;

  task automatic note_error(string text);
    error_count++;
    $display("BENCH FAIL %s", text);
    if (error_count >= 20)
      abort_now = 1'b1;
  endtask

  // Stop the calling process and let the finisher end the run.
  task automatic fail(string text);
    note_error(text);
    abort_now = 1'b1;
    wait (!abort_now);
  endtask

  task automatic run_finisher();
    wait (abort_now);
    finish_run();
  endtask

  // Clocks
  bit  samp_hold    = 1'b0;
  bit  samp_stopped = 1'b0;
  real samp_restart = 4.1;

  // Hold clk low while clk_hold is set.
  bit clk_hold    = 1'b0;
  bit clk_stopped = 1'b0;
  int clk_cycles  = 0;

  always @(posedge clk)
    clk_cycles++;

  task automatic run_core_clock();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      if (!clk && clk_hold) begin
        clk_stopped = 1'b1;
        wait (!clk_hold);
        clk_stopped = 1'b0;
      end
    end
  endtask

  // Stop samp_clk low while samp_hold is set and restart it samp_restart after release.
  task automatic run_sample_clock();
    #(samp_phase);
    forever begin
      samp_clk = 1'b1;
      #6.25;
      samp_clk = 1'b0;
      #6.25;
      if (samp_hold) begin
        samp_stopped = 1'b1;
        wait (!samp_hold);
        samp_stopped = 1'b0;
        #(samp_restart);
      end
    end
  endtask

  // Case data
  typedef struct {
    int        time_index;
    int        kind;
    bit [6:0]  addr;
    bit [31:0] data;
    bit [31:0] mask;
  } action_t;

  typedef struct {
    int        track;
    int        start;
    bit [31:0] w3;
    bit [31:0] w2;
    bit [31:0] w1;
    bit [31:0] w0;
    int        w2_tolerance;
    int        lane;
    int        burst_len;
    bit        seen;
  } record_t;

  action_t   actions[$];
  bit [15:0] case_samples[$];
  record_t   expected[$];
  int        case_n_lanes     = 0;
  int        case_samples_n   = 0;
  int        case_concurrent  = 0;
  bit [31:0] case_time_base   = '0;
  int        case_span        = 0;
  string     case_keys[$];
  string     case_values[$];

  // A case's samples.hex may move on with @N lines, so its samples lie in segments with zeros between
  int        segment_start[$];
  int        segment_first[$];
  int        segment_length[$];
  int        segment_cursor = 0;

  // Sample stream
  int        stream_kind   = STREAM_ZERO;
  int        stream_shift  = 0;
  bit [5:0]  dc_i          = 6'd20;
  bit [5:0]  dc_q          = 6'd0;
  bit [31:0] pattern_seed  = 32'h0;
  int        ovf_from      = 0;
  int        ovf_to        = 0;
  int        samp_edges    = 0;
  event      sample_taken;

  // Samples are asked for in rising order, so the segment is found from the last one
  function automatic bit [12:0] case_word(int line_index);
    if (segment_start.size() == 0 || line_index < 0)
      return '0;
    if (segment_cursor >= segment_start.size() || line_index < segment_start[segment_cursor])
      segment_cursor = 0;
    while (segment_cursor + 1 < segment_start.size() && line_index >= segment_start[segment_cursor + 1])
      segment_cursor++;
    if (line_index < segment_start[segment_cursor] ||
        line_index >= segment_start[segment_cursor] + segment_length[segment_cursor])
      return '0;
    return case_samples[segment_first[segment_cursor] + line_index - segment_start[segment_cursor]][12:0];
  endfunction

  function automatic bit [12:0] stream_word(int k);
    if (k >= 0 && stream_kind == STREAM_CASE)
      return case_word(k - stream_shift);
    if (stream_kind == STREAM_DC && k >= ovf_from && k < ovf_to)
      return {1'b1, dc_i, dc_q};
    return synthetic_word(stream_kind, k, pattern_seed, dc_i, dc_q);
  endfunction

  // Synthetic samples as a pure function, for prediction
  function automatic bit [12:0] synthetic_word(int kind, int k, bit [31:0] seed, bit [5:0] level_i,
                                               bit [5:0] level_q);
    bit [31:0] h;
    if (k < 0)
      return '0;
    case (kind)
      STREAM_DC:
        return {1'b0, level_i, level_q};
      STREAM_PATTERN: begin
        h = mix32(32'(k) ^ seed);
        return {1'b0, h[5:0], 6'd0};
      end
      STREAM_NOISE: begin
        h = mix32(32'(k) ^ seed ^ 32'hA5A5_0F0F);
        return {h[31:24] == 8'd0, h[5:0], h[13:8]};
      end
      default:
        return '0;
    endcase
  endfunction

  // Present line k after edge k + 2 so that edge k + 3 after rst_n rises takes it.
  task automatic run_stream();
    forever begin
      @(posedge samp_clk);
      if (rst_n === 1'b1)
        samp_edges++;
      -> sample_taken;
      #3.0;
      {samp_ovf, samp_i, samp_q} = stream_word(samp_edges - 2);
    end
  endtask

  always @(negedge rst_n)
    samp_edges = 0;

  function automatic int stream_time();
    return samp_edges - 3;
  endfunction

  task automatic wait_sample(int t);
    while (stream_time() < t)
      @(sample_taken);
  endtask

  task automatic wait_samples(int count);
    wait_sample(stream_time() + count);
  endtask

  // Pick a constant sample level
  task automatic pick_dc_level();
    bit [31:0] draw;
    draw = rand_range(-31, 31);
    dc_i = draw[5:0];
    draw = rand_range(-31, 31);
    dc_q = draw[5:0];
  endtask

  // Exact checks of the long cases. Records are compared with word 2 exact, once the chip's
  // 1PPS stamps have been read, and every read of a track's state before a burst gives the
  // predicted frequency, which must equal the model's and lie near the true carrier.
  bit        exact_records     = 1'b0;
  bit        predict_check     = 1'b0;
  int        pps_started       = 0;
  bit [31:0] pps_model_time[int];
  int        pps_offset[int];
  bit [31:0] state_words[6];
  bit [5:0]  state_seen        = '0;
  bit [59:0] truth_load[string];
  bit [31:0] truth_carrier[string];
  int        truth_peak[string];
  bit [1:0]  truth_checked[string];
  int        predictions_checked = 0;
  int        reads_off_burst   = 0;
  real       worst_error_hz    = 0.0;
  string     worst_burst       = "none";

  // Hold pps high for 80 samples from sample t. A chip reset cancels pulses that have not started.
  int reset_count = 0;

  task automatic pps_pulse(int t);
    int epoch;
    epoch = reset_count;
    wait_sample(t);
    if (epoch != reset_count)
      return;
    #2.3;
    pps = 1'b1;
    pps_started++;
    wait_sample(t + 80);
    #2.3;
    pps = 1'b0;
  endtask

  // Shadows of what the bench wrote
  bit [31:0] shadow [128];
  bit [1:0]  ctrl_shadow       = 2'b00;
  bit [4:0]  irq_enable_shadow = 5'd0;
  realtime   status_settle     = 0;
  bit        monitor_on        = 1'b0;
  bit        quiet             = 1'b0;
  bit        irq_changed       = 1'b0;
  bit [31:0] last_w0           = 32'd0;
  int        activity_tracks[$];

  function automatic bit [31:0] write_mask(bit [6:0] addr);
    case (addr)
      ADDR_CTRL:        return 32'h0000_0003;
      ADDR_IRQ_ENABLE:  return 32'h0000_001F;
      ADDR_IRQ_THRESH:  return 32'h0000_01FF;
      ADDR_BURST_LEN:   return 32'h0000_FFFF;
      ADDR_PILOT_LEN:   return 32'h0000_FFFF;
      ADDR_DSP_CFG:     return 32'h0000_0073;
      ADDR_SYNC_LO:     return 32'h00FF_FFFF;
      ADDR_SYNC_HI:     return 32'h00FF_FFFF;
      ADDR_SYNC_THRESH: return 32'h0000_3FFF;
      ADDR_FLL_CFG:     return 32'hFFFF_FF1F;
      ADDR_TRACK_SEL:   return 32'h0000_00FF;
      7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F:
                        return 32'hFFFF_FFFF;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic bit listed(bit [6:0] addr);
    case (addr)
      7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C,
      7'h0D, 7'h0E, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h18, 7'h19, 7'h1A,
      7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F, 7'h20, 7'h21, 7'h22, 7'h28, 7'h29, 7'h2A,
      7'h2B, 7'h2C:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // Status and interrupt pins against the shadows
  always @(posedge clk) begin
    if (monitor_on && $realtime >= status_settle) begin
      if (status[0] !== (ctrl_shadow[1] & ~ctrl_shadow[0])) begin
        monitor_on = 1'b0;
        note_error($sformatf("status[0] is %b with CTRL = %0d", status[0], ctrl_shadow));
      end
      if (irq_enable_shadow == 5'd0 && irq !== 1'b0) begin
        monitor_on = 1'b0;
        note_error($sformatf("irq is %b with IRQ_ENABLE = 0", irq));
      end
    end
  end

  // SPI host
  realtime   spi_ready_at = 0;
  bit        spi_fresh    = 1'b1;
  bit        pend_valid   = 1'b0;
  bit        pend_read    = 1'b0;
  bit [6:0]  pend_addr    = '0;
  bit        pend_check   = 1'b0;
  bit [31:0] pend_expect  = '0;
  bit [31:0] pend_mask    = '0;
  string     pend_what    = "";
  bit [31:0] spi_data     = '0;
  bit [6:0]  spi_status   = '0;
  int        frame_count  = 0;

  // First frame after a chip reset. A negative host_wait lets the host ignore the rule.
  realtime   host_rise_at = 0;
  real       host_wait    = FIRST_FRAME;

  // Check the host rule at the pins
  realtime   pin_rise_at  = -1.0e9;
  realtime   pin_fall_at  = -1.0e9;
  realtime   cs_fall_at   = 0;
  real       first_gap    = 0.0;
  int        frame_edges  = 0;
  int        rule_breaks  = 0;

  always @(negedge rst_n)
    pin_fall_at = $realtime;

  always @(posedge rst_n)
    pin_rise_at = $realtime;

  // Judge a step later so that an rst_n edge in the same time step has been recorded.
  always @(negedge spi_cs_n) begin
    cs_fall_at = $realtime;
    frame_edges = 0;
    #0.001;
    if (cs_fall_at > 0.0) begin
      first_gap = cs_fall_at - pin_rise_at;
      if (pin_fall_at > pin_rise_at) begin
        rule_breaks++;
        note_error("host rule: spi_cs_n fell while rst_n was low");
      end else if (first_gap < FIRST_FRAME - 0.0005) begin
        rule_breaks++;
        note_error($sformatf("host rule: spi_cs_n fell %0.3f ns after rst_n rose, %0.1f ns is the least",
                             first_gap, FIRST_FRAME));
      end
    end
  end

  always @(posedge spi_sclk) begin
    if (spi_cs_n === 1'b0) begin
      frame_edges++;
      if (frame_edges == 40 && pin_fall_at >= cs_fall_at) begin
        rule_breaks++;
        note_error("host rule: a frame reached its 40th edge after rst_n fell inside it");
      end
    end
  end

  function automatic bit [31:0] id_value();
    return ID_UPPER | 32'(n_lanes);
  endfunction

  // The stamp of the latest 1PPS edge moves the word 2 of the records that carry its count
  task automatic take_pps_time(bit [31:0] value);
    int offset;
    if (pps_started == 0 || !pps_model_time.exists(pps_started))
      return;
    offset = int'(value - pps_model_time[pps_started]);
    pps_offset[pps_started] = offset;
    say($sformatf("1PPS edge %0d stamped at %08h, %0d samples from the model's", pps_started,
                  value, offset));
    if (offset < -6 || offset > 6)
      note_error($sformatf("PPS_TIME %08h is %0d samples from the 1PPS edge at %08h, the model allows 6",
                           value, offset, pps_model_time[pps_started]));
  endtask

  function automatic bit [59:0] carried_freq(bit [59:0] freq, bit [23:0] rate, bit [31:0] last,
                                             bit [31:0] next);
    longint    elapsed;
    bit [63:0] product;
    elapsed = longint'(32'(next - last) >> 8);
    product = 64'(longint'($signed(rate)) * elapsed) << 8;
    return freq + product[59:0];
  endfunction

  function automatic real abs_real(real x);
    return (x < 0.0) ? -x : x;
  endfunction

  function automatic string burst_key(int track, int start);
    return $sformatf("%0d@%0d", track, start);
  endfunction

  // Predicted frequency of the burst that the state read names with its next time
  task automatic check_prediction();
    int        track;
    int        start;
    string     key;
    bit [59:0] predicted;
    bit [31:0] error_words;
    real       error_hz;
    state_seen = '0;
    track = int'(shadow[ADDR_TRACK_SEL][7:0]);
    start = int'(state_words[5] - case_time_base);
    key = burst_key(track, start);
    if (!truth_load.exists(key)) begin
      reads_off_burst++;
      return;
    end
    predicted = carried_freq({state_words[1][27:0], state_words[0]}, state_words[2][23:0],
                             state_words[4], state_words[5]);
    error_words = predicted[59:28] - truth_carrier[key];
    error_hz = real'($signed(error_words)) * FREQ_WORD_HZ;
    predictions_checked++;
    truth_checked[key][0] = 1'b1;
    say($sformatf("track %0d burst at sample %0d: predicted %015h, %0.2f Hz from the carrier",
                  track, start, predicted, error_hz));
    if (abs_real(error_hz) > abs_real(worst_error_hz)) begin
      worst_error_hz = error_hz;
      worst_burst = $sformatf("track %0d at sample %0d", track, start);
    end
    if (predicted != truth_load[key])
      note_error($sformatf("track %0d burst at sample %0d: the state read predicts %015h, the model loads %015h",
                           track, start, predicted, truth_load[key]));
    if (abs_real(error_hz) > PREDICTION_LIMIT_HZ)
      note_error($sformatf("track %0d burst at sample %0d: predicted frequency %0.2f Hz from the carrier, limit %0.0f Hz",
                           track, start, error_hz, PREDICTION_LIMIT_HZ));
  endtask

  // Judge what a finished frame shifted out against the command before it.
  task automatic check_return(bit [39:0] rx);
    bit [4:0] busy_allowed;
    if (rx[39] !== 1'b0)
      note_error($sformatf("frame %0d: first MISO bit is 1", frame_count));
    if (spi_fresh) begin
      if (rx !== 40'd0)
        note_error($sformatf("first frame after chip reset returned %010h, expected 0", rx));
      spi_fresh = 1'b0;
    end else if (pend_valid) begin
      if (!pend_read && rx[31:0] !== 32'd0)
        note_error($sformatf("frame after a write to 0x%02h returned %08h, expected 0",
                             pend_addr, rx[31:0]));
      if (pend_check && ((rx[31:0] ^ pend_expect) & pend_mask) !== 32'd0)
        note_error($sformatf("%s: read 0x%02h returned %08h, expected %08h under mask %08h",
                             pend_what, pend_addr, rx[31:0], pend_expect, pend_mask));
      if (pend_read && pend_addr == ADDR_IRQ_STATUS && !irq_changed &&
          (rx[4:0] & irq_enable_shadow) != 5'd0 && irq !== 1'b1)
        note_error($sformatf("IRQ_STATUS %02h with IRQ_ENABLE %02h but irq is %b",
                             rx[4:0], irq_enable_shadow, irq));
      if (pend_read && exact_records && pend_addr == ADDR_PPS_TIME)
        take_pps_time(rx[31:0]);
      if (pend_read && predict_check && pend_addr >= ADDR_TRACK_W0 && pend_addr <= ADDR_TRACK_W5) begin
        state_words[pend_addr - ADDR_TRACK_W0] = rx[31:0];
        state_seen[pend_addr - ADDR_TRACK_W0] = 1'b1;
        if (pend_addr == ADDR_TRACK_W5 && state_seen == 6'h3F)
          check_prediction();
      end
    end
    busy_allowed = (n_lanes > 0) ? 5'((1 << n_lanes) - 1) : 5'h1F;
    if (rx[38:37] !== 2'b00 || (rx[36:32] & ~busy_allowed) !== 5'd0)
      note_error($sformatf("frame %0d: status bits %07b show a lane that does not exist",
                           frame_count, rx[38:32]));
    if (quiet && rx[38:32] !== 7'd0)
      note_error($sformatf("frame %0d: lane busy %05b while no track is valid",
                           frame_count, rx[36:32]));
  endtask

  // Frame requests, shifted by one process so that the frame code exists once
  bit        request_pending = 1'b0;
  bit        request_read    = 1'b0;
  bit [6:0]  request_addr    = '0;
  bit [31:0] request_data    = '0;
  bit        request_check   = 1'b0;
  bit [31:0] request_expect  = '0;
  bit [31:0] request_mask    = '0;
  string     request_what    = "";
  int        request_edges   = 40;
  real       request_delay   = 20.0;
  bit        request_judge   = 1'b1;

  // Shift one frame. Fewer than 40 edges cut it short, and cs_delay runs from the last rising edge to spi_cs_n.
  task automatic spi_frame(bit read, bit [6:0] addr, bit [31:0] wdata,
                           bit check = 1'b0, bit [31:0] expect_value = '0,
                           bit [31:0] mask = '1, string what = "",
                           int edges = 40, real cs_delay = 20.0, bit judge = 1'b1);
    request_read = read;
    request_addr = addr;
    request_data = wdata;
    request_check = check;
    request_expect = expect_value;
    request_mask = mask;
    request_what = what;
    request_edges = edges;
    request_delay = cs_delay;
    request_judge = judge;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic run_spi_host();
    forever begin
      wait (request_pending);
      shift_frame();
      request_pending = 1'b0;
    end
  endtask

  task automatic shift_frame();
    bit [39:0] tx;
    bit [39:0] rx;
    bit [31:0] mask;
    bit        write;
    tx = {request_read, request_addr, request_data};
    rx = '0;
    write = !request_read;
    mask = write_mask(request_addr);
    if ($realtime < spi_ready_at)
      #(spi_ready_at - $realtime);

    // Keep the first-frame rule after a chip reset
    if (host_wait >= 0.0) begin
      wait (rst_n === 1'b1);
      if ($realtime < host_rise_at + host_wait)
        #(host_rise_at + host_wait - $realtime);
    end

    // Hold the pin checks while a write that moves them is in progress
    if (write && (request_addr == ADDR_CTRL || request_addr == ADDR_IRQ_ENABLE ||
                  request_addr == ADDR_IRQ_STATUS || request_addr == ADDR_IRQ_THRESH))
      status_settle = $realtime + 1.0e6;

    // Shift 40 bits, MISO sampled just before each rising edge
    spi_cs_n = 1'b0;
    spi_mosi = tx[39];
    for (int i = 0; i < request_edges; i++) begin
      #(SPI_HALF);
      rx[39 - i] = spi_miso;
      spi_sclk = 1'b1;
      if (i < request_edges - 1) begin
        #(SPI_HALF);
        spi_sclk = 1'b0;
        spi_mosi = tx[38 - i];
      end
    end

    // Raise spi_cs_n, with SCLK falling no later
    if (request_delay <= SPI_HALF) begin
      #(request_delay);
      spi_sclk = 1'b0;
      spi_cs_n = 1'b1;
    end else begin
      #(SPI_HALF);
      spi_sclk = 1'b0;
      #(request_delay - SPI_HALF);
      spi_cs_n = 1'b1;
    end
    spi_ready_at = $realtime + SPI_GAP;
    if (request_edges < 40) begin
      if (rx[39] !== 1'b0)
        note_error("aborted frame: first MISO bit is 1");
      if (status_settle > $realtime + 1.0e5)
        status_settle = $realtime;
      return;
    end

    frame_count++;
    spi_data = rx[31:0];
    spi_status = rx[38:32];
    if (request_judge)
      check_return(rx);

    // Remember what the next frame returns
    pend_valid = request_judge;
    pend_read = request_read;
    pend_addr = request_addr;
    pend_check = request_check;
    pend_expect = request_expect;
    pend_mask = request_mask;
    pend_what = request_what;
    if (request_read && request_addr == ADDR_IRQ_STATUS)
      irq_changed = 1'b0;
    if (request_read && request_addr == ADDR_ID && n_lanes > 0) begin
      pend_check = 1'b1;
      pend_expect = id_value();
      pend_mask = '1;
      pend_what = "ID";
    end
    if (request_read && !listed(request_addr) && !request_check) begin
      pend_check = 1'b1;
      pend_expect = '0;
      pend_mask = '1;
      pend_what = "unlisted address";
    end

    // Shadows of written registers
    if (write) begin
      if (mask != 32'd0)
        shadow[request_addr] = request_data & mask;
      if (request_addr == ADDR_CTRL)
        ctrl_shadow = request_data[1:0];
      if (request_addr == ADDR_IRQ_ENABLE)
        irq_enable_shadow = request_data[4:0];
      if (request_addr == ADDR_IRQ_ENABLE || request_addr == ADDR_IRQ_STATUS ||
          request_addr == ADDR_IRQ_THRESH)
        irq_changed = 1'b1;
      if (request_addr == ADDR_TRACK_CMD && request_data[0]) begin
        for (int i = 0; i < 6; i++)
          shadow[ADDR_TRACK_W0 + 7'(i)] = 32'hDEAD_0000 + 32'(i);
        state_seen = '0;
      end
    end
    if (status_settle > $realtime + 1.0e5 || write)
      status_settle = $realtime + 40 * clk_period;
  endtask

  // Wait for the next frame slot, then start it at a given fraction of a clk period.
  task automatic align_frame(real fraction);
    if ($realtime < spi_ready_at)
      #(spi_ready_at - $realtime);
    @(posedge clk);
    #(fraction * clk_period);
  endtask

  // Register access
  task automatic reg_write(bit [6:0] addr, bit [31:0] data, real cs_delay = 20.0);
    spi_frame(1'b0, addr, data, .cs_delay(cs_delay));
  endtask

  task automatic reg_write_changed(bit [6:0] addr, bit [31:0] data);
    if ((data & write_mask(addr)) != shadow[addr])
      reg_write(addr, data);
  endtask

  // A read returns in the next frame, which is an ID read here.
  task automatic reg_read(bit [6:0] addr, output bit [31:0] data);
    spi_frame(1'b1, addr, '0, .check(1'b1), .mask('0));
    spi_frame(1'b1, ADDR_ID, '0);
    data = spi_data;
  endtask

  task automatic expect_reg(bit [6:0] addr, bit [31:0] value, bit [31:0] mask, string what);
    spi_frame(1'b1, addr, '0, .check(1'b1), .expect_value(value), .mask(mask), .what(what));
  endtask

  // Read several registers back to back.
  task automatic read_list(bit [6:0] addrs[$], output bit [31:0] values[$]);
    values = {};
    foreach (addrs[i]) begin
      spi_frame(1'b1, addrs[i], '0, .check(1'b1), .mask('0));
      if (i > 0)
        values.push_back(spi_data);
    end
    spi_frame(1'b1, ADDR_ID, '0);
    values.push_back(spi_data);
  endtask

  // Chip reset
  task automatic reset_bookkeeping();
    spi_fresh = 1'b1;
    pend_valid = 1'b0;
    foreach (shadow[i])
      shadow[i] = '0;
    ctrl_shadow = 2'b00;
    irq_enable_shadow = 5'd0;
    last_w0 = '0;
    stream_kind = STREAM_ZERO;
    activity_tracks = {};
    reset_count++;
    pps_started = 0;
    pps = 1'b0;
    status_settle = $realtime + 20.0;
  endtask

  // Release the chip reset and let the host time its next frame from here.
  task automatic release_reset();
    rst_n = 1'b1;
    host_rise_at = $realtime;
  endtask

  task automatic pulse_reset(real width = RESET_MIN);
    rst_n = 1'b0;
    reset_bookkeeping();
    #(width);
    release_reset();
  endtask

  // Reset with both clocks at fixed phases to rst_n, so that a trial repeats cycle for cycle.
  task automatic pulse_reset_aligned();
    samp_hold = 1'b1;
    wait (samp_stopped);
    rst_n = 1'b0;
    reset_bookkeeping();
    #(RESET_MIN);
    @(posedge clk);
    #(0.37 * clk_period);
    release_reset();
    samp_hold = 1'b0;
  endtask

  // Configuration
  task automatic set_config(int burst_len, int pilot_len, int decim, int dump,
                            bit [47:0] sync_word, int threshold, bit [31:0] fll);
    reg_write_changed(ADDR_BURST_LEN, 32'(burst_len));
    reg_write_changed(ADDR_PILOT_LEN, 32'(pilot_len));
    reg_write_changed(ADDR_DSP_CFG, {25'd0, 3'(dump), 2'd0, 2'(decim)});
    reg_write_changed(ADDR_SYNC_LO, {8'd0, sync_word[23:0]});
    reg_write_changed(ADDR_SYNC_HI, {8'd0, sync_word[47:24]});
    reg_write_changed(ADDR_SYNC_THRESH, 32'(threshold));
    reg_write_changed(ADDR_FLL_CFG, fll);
  endtask

  typedef struct {
    bit [59:0] freq;
    bit [23:0] rate;
    bit [23:0] interval;
    bit [15:0] phase;
    bit [31:0] last;
    bit [31:0] next;
  } track_state_t;

  task automatic write_track(int track, track_state_t state, bit set_valid);
    reg_write_changed(ADDR_TRACK_SEL, 32'(track));
    reg_write_changed(7'h1A, state.freq[31:0]);
    reg_write_changed(7'h1B, {4'd0, state.freq[59:32]});
    reg_write_changed(7'h1C, {state.interval[7:0], state.rate});
    reg_write_changed(7'h1D, {state.phase, state.interval[23:8]});
    reg_write_changed(7'h1E, state.last);
    reg_write_changed(7'h1F, state.next);
    reg_write(ADDR_TRACK_CMD, CMD_WRITE);
    if (set_valid)
      reg_write(ADDR_TRACK_CMD, CMD_SET);
  endtask

  task automatic track_command(int track, bit [31:0] command);
    reg_write_changed(ADDR_TRACK_SEL, 32'(track));
    reg_write(ADDR_TRACK_CMD, command);
  endtask

  // Expected burst result, for inputs that leave the loop without error
  function automatic int sat6(int x);
    if (x > 31)
      return 31;
    if (x < -32)
      return -32;
    return x;
  endfunction

  function automatic int abs_int(int x);
    return (x < 0) ? -x : x;
  endfunction

  // The FLL error stays 0 when the samples are zero, constant, or real at a
  // phase on an axis with no frequency step, so the result needs no loop model.
  function automatic record_t burst_result(int track, bit [31:0] start, track_state_t state,
                                           bit pps_seen, bit [15:0] pps_count, bit [31:0] pps_time,
                                           int burst_len, int decim, bit [47:0] sync_word,
                                           int threshold, int kind, bit [31:0] seed,
                                           bit [5:0] level_i, bit [5:0] level_q);
    record_t   result;
    int        decim_len;
    int        decim_log;
    int        count;
    int        cos_value;
    int        sin_value;
    longint    elapsed;
    longint    rate_value;
    bit [63:0] product;
    bit [59:0] freq_end;
    int        qi[];
    int        qq[];
    int        best_mag;
    int        best_index;
    bit        sync_ok;

    decim_log = 3 + decim;
    decim_len = 1 << decim_log;
    count = burst_len / decim_len;

    // Predictor and rate
    elapsed = longint'(32'(start - state.last) >> 8);
    rate_value = longint'($signed(state.rate));
    product = 64'(rate_value * elapsed) << 8;
    freq_end = state.freq + product[59:0] + 60'(rate_value * longint'(burst_len));

    // Mixer at a fixed phase
    case (state.phase[15:8])
      8'd0:    begin cos_value = 127;  sin_value = 0;    end
      8'd64:   begin cos_value = 0;    sin_value = 127;  end
      8'd128:  begin cos_value = -127; sin_value = 0;    end
      8'd192:  begin cos_value = 0;    sin_value = -127; end
      default: begin cos_value = 127;  sin_value = 0;    end
    endcase

    // Decimate and quantize
    qi = new[count];
    qq = new[count];
    for (int j = 0; j < count; j++) begin
      int sum_i;
      int sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int r = 0; r < decim_len; r++) begin
        bit [12:0] word;
        int xi;
        int xq;
        word = synthetic_word(kind, int'(start) + j * decim_len + r, seed, level_i, level_q);
        xi = int'($signed(word[11:6]));
        xq = int'($signed(word[5:0]));
        sum_i += (xi * cos_value + xq * sin_value + 64) >>> 7;
        sum_q += (xq * cos_value - xi * sin_value + 64) >>> 7;
      end
      qi[j] = sat6((sum_i >>> decim_log) >>> 1);
      qq[j] = sat6((sum_q >>> decim_log) >>> 1);
    end

    // Correlate with the sync word
    best_mag = 0;
    best_index = 0;
    for (int j = 95; j < count; j++) begin
      int re;
      int im;
      int mag;
      re = 0;
      im = 0;
      for (int k = 0; k < 24; k++) begin
        int a;
        int b;
        a = sync_word[2 * k] ? -1 : 1;
        b = sync_word[2 * k + 1] ? -1 : 1;
        for (int r = 0; r < 4; r++) begin
          int index;
          index = j - 95 + 4 * k + r;
          re += a * qi[index] + b * qq[index];
          im += a * qq[index] - b * qi[index];
        end
      end
      mag = abs_int(re) + abs_int(im);
      if (j == 95 || mag > best_mag) begin
        best_mag = mag;
        best_index = j;
      end
    end

    sync_ok = (best_mag >= threshold);
    result.track = track;
    result.start = int'(start);
    result.w3 = {8'(track), 3'd0, sync_ok, 1'b0, pps_seen, 2'b00, pps_count};
    result.w2 = start - pps_time;
    result.w1 = freq_end[59:28];
    result.w0 = {2'b00, 14'(best_mag), 16'(best_index)};
    result.w2_tolerance = 0;
    result.lane = -1;
    result.burst_len = burst_len;
    result.seen = 1'b0;
    return result;
  endfunction

  // Expected record of a burst from the bench's own samples and the configuration written
  function automatic record_t predict_burst(int track, bit [31:0] start, track_state_t state,
                                            bit pps_seen, bit [15:0] pps_count,
                                            bit [31:0] pps_time);
    return burst_result(track, start, state, pps_seen, pps_count, pps_time,
                        int'(shadow[ADDR_BURST_LEN][15:0]), int'(shadow[ADDR_DSP_CFG][1:0]),
                        {shadow[ADDR_SYNC_HI][23:0], shadow[ADDR_SYNC_LO][23:0]},
                        int'(shadow[ADDR_SYNC_THRESH][13:0]), stream_kind, pattern_seed, dc_i, dc_q);
  endfunction

  function automatic string record_text(bit [31:0] w3, bit [31:0] w2, bit [31:0] w1, bit [31:0] w0);
    return $sformatf("track %0d lane %0d sync_ok %0d cancelled %0d pps_seen %0d pps_count %0d start-pps %0d freq %08h peak %0d at %0d",
                     w3[31:24], w3[23:21], w3[20], w3[19], w3[18], w3[15:0], $signed(w2), w1,
                     w0[29:16], w0[15:0]);
  endfunction

  // Records
  int records_read    = 0;
  int records_matched = 0;
  int record_errors   = 0;
  bit [31:0] first_freq[int];
  longint    truth_start_error[int];
  bit [31:0] truth_end[int];

  // Word 2 of an expected record as the chip's own 1PPS stamp gives it
  function automatic bit [31:0] expected_w2(int index);
    int count;
    count = int'(expected[index].w3[15:0]);
    if (!exact_records || !expected[index].w3[18] || !pps_offset.exists(count))
      return expected[index].w2;
    return expected[index].w2 - 32'(pps_offset[count]);
  endfunction

  task automatic match_record(bit [31:0] w3, bit [31:0] w2, bit [31:0] w1, bit [31:0] w0);
    int track;
    int lane;
    int found;
    int nearest;
    int nearest_distance;
    string key;
    track = int'(w3[31:24]);
    lane = int'(w3[23:21]);
    if (exact_records && w3[18] && !pps_offset.exists(int'(w3[15:0])))
      note_error($sformatf("record of track %0d carries 1PPS count %0d, whose PPS_TIME was never read",
                           track, w3[15:0]));
    records_read++;
    if (!first_freq.exists(track)) begin
      first_freq[track] = w1;
      if (truth_end.exists(track))
        check_first_burst(track, w1);
    end
    if (verbose)
      say($sformatf("record %s", record_text(w3, w2, w1, w0)));
    if (lane >= n_lanes)
      note_error($sformatf("record of track %0d names lane %0d of %0d", track, lane, n_lanes));
    if (w3[17:16] !== 2'b00 || w0[31:30] !== 2'b00)
      note_error($sformatf("record of track %0d has reserved bits set", track));
    found = -1;
    nearest = -1;
    nearest_distance = 32'h7FFF_FFFF;
    foreach (expected[i]) begin
      int distance;
      if (expected[i].seen || expected[i].track != track)
        continue;
      distance = abs_int(int'(w2 - expected_w2(i)));
      if (distance < nearest_distance) begin
        nearest = i;
        nearest_distance = distance;
      end
      if (distance <= expected[i].w2_tolerance &&
          ((w3 ^ expected[i].w3) & 32'hFF1F_FFFF) == 32'd0 &&
          w1 == expected[i].w1 && w0 == expected[i].w0) begin
        found = i;
        break;
      end
    end
    if (found >= 0) begin
      expected[found].seen = 1'b1;
      records_matched++;
      if (expected[found].lane >= 0 && lane != expected[found].lane)
        note_error($sformatf("record of track %0d from lane %0d, expected lane %0d",
                             track, lane, expected[found].lane));
      key = burst_key(track, expected[found].start);
      if (predict_check && truth_peak.exists(key)) begin
        truth_checked[key][1] = 1'b1;
        if (!w3[20] || int'(w0[15:0]) != truth_peak[key])
          note_error($sformatf("track %0d burst at sample %0d: sync_ok %0d and peak index %0d, the sync word lies at %0d",
                               track, expected[found].start, w3[20], w0[15:0], truth_peak[key]));
      end
      return;
    end
    record_errors++;
    $display("[%0d ns] unexpected record: %s", $time, record_text(w3, w2, w1, w0));
    if (nearest >= 0) begin
      record_t e;
      e = expected[nearest];
      e.w2 = expected_w2(nearest);
      $display("[%0d ns]   nearest expected (start %0d): %s", $time, e.start,
               record_text(e.w3, e.w2, e.w1, e.w0));
      if (((w3 ^ e.w3) & 32'hFF1F_FFFF) != 0)
        $display("[%0d ns]   word 3 differs: got %08h, expected %08h (lane bits ignored)", $time, w3, e.w3);
      if (nearest_distance > e.w2_tolerance)
        $display("[%0d ns]   word 2 differs by %0d, tolerance %0d", $time, nearest_distance, e.w2_tolerance);
      if (w1 != e.w1)
        $display("[%0d ns]   word 1 (frequency) differs: got %08h, expected %08h", $time, w1, e.w1);
      if (w0 != e.w0)
        $display("[%0d ns]   word 0 (peak) differs: got %08h, expected %08h", $time, w0, e.w0);
    end
    note_error($sformatf("record of track %0d (start-pps %0d) matches no expected record",
                         track, $signed(w2)));
  endtask

  // Drain requests, served by one process
  bit discard_records = 1'b0;
  bit drain_pending = 1'b0;
  int drain_popped  = 0;

  task automatic drain(output int popped);
    drain_pending = 1'b1;
    wait (!drain_pending);
    popped = drain_popped;
  endtask

  task automatic run_drainer();
    forever begin
      wait (drain_pending);
      pop_all(drain_popped);
      drain_pending = 1'b0;
    end
  endtask

  // Pop every record until the FIFO says empty. MEAS_W0-W3 keep their value after an empty pop.
  task automatic pop_all(output int popped);
    int        previous_count;
    bit [31:0] pop;
    bit [31:0] words[4];
    bit        have_record;
    popped = 0;
    previous_count = -1;
    have_record = 1'b0;
    forever begin
      spi_frame(1'b1, ADDR_MEAS_POP, '0, .check(1'b1), .mask('0));
      if (have_record) begin
        words[3] = spi_data;
        if (!discard_records)
          match_record(words[3], words[2], words[1], words[0]);
        have_record = 1'b0;
      end
      spi_frame(1'b1, ADDR_MEAS_W0, '0, .check(1'b1), .mask('0));
      pop = spi_data;
      if (pop[30:9] !== 22'd0)
        note_error($sformatf("MEAS_POP returned %08h with reserved bits set", pop));
      if (!pop[31]) begin
        if (pop[8:0] !== 9'd0)
          note_error($sformatf("MEAS_POP found nothing but reports %0d records", pop[8:0]));
        pend_check = 1'b1;
        pend_expect = last_w0;
        pend_mask = '1;
        pend_what = "MEAS_W0 after an empty pop";
        break;
      end
      if (pop[8:0] == 9'd0 || pop[8:0] > 9'd256)
        note_error($sformatf("MEAS_POP popped a record but reports count %0d", pop[8:0]));
      if (previous_count >= 0 && int'(pop[8:0]) < previous_count - 1)
        note_error($sformatf("FIFO count fell from %0d to %0d across one pop", previous_count, pop[8:0]));
      if (pop[8:0] >= 9'd2 && status[1] !== 1'b1)
        note_error($sformatf("status[1] is %b with %0d records left", status[1], pop[8:0] - 1));
      previous_count = int'(pop[8:0]);
      popped++;
      if (popped > 300)
        fail("MEAS_POP keeps returning records");
      spi_frame(1'b1, ADDR_MEAS_W0 + 7'd1, '0, .check(1'b1), .mask('0));
      words[0] = spi_data;
      last_w0 = spi_data;
      spi_frame(1'b1, ADDR_MEAS_W0 + 7'd2, '0, .check(1'b1), .mask('0));
      words[1] = spi_data;
      spi_frame(1'b1, ADDR_MEAS_W0 + 7'd3, '0, .check(1'b1), .mask('0));
      words[2] = spi_data;
      have_record = 1'b1;
    end
  endtask

  // Every expected record must have been read.
  task automatic check_all_seen(string what);
    int missing;
    missing = 0;
    foreach (expected[i]) begin
      if (!expected[i].seen) begin
        missing++;
        $display("[%0d ns] missing record: start %0d %s", $time, expected[i].start,
                 record_text(expected[i].w3, expected[i].w2, expected[i].w1, expected[i].w0));
      end
    end
    say($sformatf("%s: %0d records read, %0d of %0d expected matched", what, records_read,
                  records_matched, expected.size()));
    if (missing > 0)
      note_error($sformatf("%s: %0d expected records never arrived", what, missing));
  endtask

  // Largest number of matched bursts that overlap in time
  function automatic int overlap_of_matched();
    int best;
    best = 0;
    foreach (expected[i]) begin
      int count;
      if (!expected[i].seen)
        continue;
      count = 0;
      foreach (expected[j])
        if (expected[j].seen && expected[j].start <= expected[i].start &&
            expected[j].start + expected[j].burst_len > expected[i].start)
          count++;
      if (count > best)
        best = count;
    end
    return best;
  endfunction

  // Case files
  function automatic string case_path(string name, string file);
    return {case_root, "/", name, "/", file};
  endfunction

  function automatic bit skip_line(string line);
    if (line.len() == 0)
      return 1'b1;
    if (line[0] == "#" || line[0] == "\n" || line[0] == "\r")
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic open_file(string path, output int fd);
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
  endtask

  task automatic load_case(string name);
    int        fd;
    string     line;
    string     kind;
    string     key;
    string     value;
    int        t;
    int        fields;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    bit [31:0] w3;
    bit [31:0] w2;
    bit [31:0] w1;
    bit [31:0] w0;
    int        track;
    int        start;
    int        burst_len_at;
    int        position;
    action_t   action;
    record_t   record;

    actions = {};
    case_samples = {};
    segment_start = {};
    segment_first = {};
    segment_length = {};
    segment_cursor = 0;
    case_time_base = '0;
    expected = {};
    case_keys = {};
    case_values = {};
    case_n_lanes = 0;
    case_samples_n = -1;
    case_concurrent = 0;

    // Read case.txt
    open_file(case_path(name, "case.txt"), fd);
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%s %s", key, value) != 2)
        fail($sformatf("%s: bad line in case.txt: %s", name, line));
      case_keys.push_back(key);
      case_values.push_back(value);
      if (key == "n_lanes")
        case_n_lanes = value.atoi();
      if (key == "samples")
        case_samples_n = value.atoi();
      if (key == "expected_concurrent")
        case_concurrent = value.atoi();
      if (key == "time_base")
        case_time_base = 32'(value.atohex());
    end
    $fclose(fd);

    // Read samples.hex, where a line @N moves to sample N
    position = 0;
    open_file(case_path(name, "samples.hex"), fd);
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line))
        continue;
      if (line[0] == "@") begin
        if ($sscanf(line, "@%h", a) != 1 || a > 32'h7FFF_FFFF || int'(a) < position)
          fail($sformatf("%s: bad sample position after line %0d: %s", name, case_samples.size(), line));
        position = int'(a);
        continue;
      end
      if ($sscanf(line, "%h", a) != 1 || a > 32'h1FFF)
        fail($sformatf("%s: bad sample line %0d: %s", name, case_samples.size(), line));
      if (segment_start.size() == 0 || segment_start[$] + segment_length[$] != position) begin
        segment_start.push_back(position);
        segment_first.push_back(case_samples.size());
        segment_length.push_back(0);
      end
      segment_length[segment_length.size() - 1]++;
      case_samples.push_back(a[15:0]);
      position++;
    end
    $fclose(fd);
    if (case_samples_n != position)
      fail($sformatf("%s: case.txt gives %0d samples, samples.hex holds %0d", name,
                     case_samples_n, position));
    case_span = position;

    // Read host.txt
    open_file(case_path(name, "host.txt"), fd);
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line))
        continue;
      fields = $sscanf(line, "%d %s", t, kind);
      a = '0;
      b = '0;
      c = '0;
      if (fields == 2 && kind == "W")
        fields = $sscanf(line, "%d %s %h %h", t, kind, a, b);
      else if (fields == 2 && kind == "R")
        fields = $sscanf(line, "%d %s %h %h %h", t, kind, a, b, c);
      action.time_index = t;
      action.addr = a[6:0];
      action.data = b;
      action.mask = c;
      if (kind == "W" && fields == 4)
        action.kind = ACT_WRITE;
      else if (kind == "R" && fields == 5)
        action.kind = ACT_READ;
      else if (kind == "PPS" && fields == 2)
        action.kind = ACT_PPS;
      else if (kind == "DRAIN" && fields == 2)
        action.kind = ACT_DRAIN;
      else if (kind == "END" && fields == 2)
        action.kind = ACT_END;
      else
        fail($sformatf("%s: bad line in host.txt: %s", name, line));
      if (actions.size() > 0 && t < actions[$].time_index)
        fail($sformatf("%s: host.txt goes back in time at: %s", name, line));
      actions.push_back(action);
    end
    $fclose(fd);
    if (actions.size() == 0 || actions[$].kind != ACT_END)
      fail($sformatf("%s: host.txt does not finish with END", name));

    // Read expect.txt
    open_file(case_path(name, "expect.txt"), fd);
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%d %d %h %h %h %h", track, start, w3, w2, w1, w0) != 6)
        fail($sformatf("%s: bad line in expect.txt: %s", name, line));
      if (w3[31:24] != 8'(track))
        fail($sformatf("%s: expect.txt track %0d disagrees with its word 3", name, track));
      record.track = track;
      record.start = start;
      record.w3 = w3;
      record.w2 = w2;
      record.w1 = w1;
      record.w0 = w0;
      record.w2_tolerance = exact_records ? 0 : 8;
      record.lane = -1;
      record.seen = 1'b0;

      // Take BURST_LEN as the case last wrote it before the burst
      burst_len_at = 0;
      foreach (actions[i])
        if (actions[i].kind == ACT_WRITE && actions[i].addr == ADDR_BURST_LEN &&
            actions[i].time_index <= start)
          burst_len_at = int'(actions[i].data[15:0]);
      record.burst_len = burst_len_at;
      expected.push_back(record);
    end
    $fclose(fd);
    if (segment_start.size() > 1)
      say($sformatf("case %s: %0d samples in %0d segments over %0d samples (%0.1f ms)", name,
                    case_samples.size(), segment_start.size(), position, 12.5e-6 * real'(position)));
    say($sformatf("case %s: %0d samples, %0d host actions, %0d expected records, made for %0d lanes",
                  name, case_samples.size(), actions.size(), expected.size(), case_n_lanes));
  endtask

  // Adjust a time-valued register for a case played late.
  function automatic bit shifted_address(bit [6:0] addr);
    return addr == ADDR_TIME || addr == ADDR_PPS_TIME || addr == ADDR_TRACK_W4 ||
           addr == ADDR_TRACK_W5;
  endfunction

  task automatic play_pps(int shift);
    foreach (actions[i])
      if (actions[i].kind == ACT_PPS)
        pps_pulse(actions[i].time_index + shift);
  endtask

  // Play a case whose sample 0 is stream sample shift. Record times before the
  // first 1PPS edge then move with the shift, as do times written to the track table.
  task automatic play_case(string name, int shift, bit figures);
    int        popped;
    int        concurrent;
    bit [31:0] value;
    bit [31:0] sample_err;

    load_case(name);
    if (case_n_lanes != n_lanes)
      fail($sformatf("case %s was made for %0d lanes, the chip has %0d", name, case_n_lanes, n_lanes));
    foreach (expected[i])
      if (!expected[i].w3[18])
        expected[i].w2 = expected[i].w2 + 32'(shift);
    records_read = 0;
    records_matched = 0;
    record_errors = 0;
    first_freq.delete();
    pps_model_time.delete();
    pps_offset.delete();
    if (exact_records) begin
      int count;
      count = 0;
      foreach (actions[i])
        if (actions[i].kind == ACT_PPS) begin
          count++;
          pps_model_time[count] = 32'(actions[i].time_index + shift) + case_time_base;
        end
    end
    stream_shift = shift;
    stream_kind = STREAM_CASE;
    fork
      play_pps(shift);
    join_none

    foreach (actions[i]) begin
      action_t action;
      action = actions[i];
      wait_sample(action.time_index + shift);
      case (action.kind)
        ACT_WRITE: begin
          value = action.data;
          if (shifted_address(action.addr))
            value = value + 32'(shift);
          reg_write(action.addr, value);
        end
        ACT_READ: begin
          value = action.data;
          if (shifted_address(action.addr))
            value = value + 32'(shift);
          if (action.addr == ADDR_MEAS_POP)
            fail($sformatf("case %s reads MEAS_POP directly; use DRAIN", name));
          expect_reg(action.addr, value, action.mask,
                     $sformatf("%s host.txt action %0d (sample %0d)", name, i, action.time_index));
        end
        ACT_DRAIN: begin
          drain(popped);
          say($sformatf("%s: drained %0d records at sample %0d", name, popped, stream_time() - shift));
        end
        ACT_END: begin
          drain(popped);
          say($sformatf("%s: drained %0d records at the end", name, popped));
        end
        default: ;
      endcase
      if (action.kind == ACT_END)
        break;
    end

    check_all_seen(name);
    if (record_errors > 0)
      note_error($sformatf("%s: %0d records did not match", name, record_errors));
    concurrent = overlap_of_matched();
    say($sformatf("%s: %0d bursts in flight at once gave correct records, case plans %0d",
                  name, concurrent, case_concurrent));
    if (case_concurrent > 0 && concurrent < case_concurrent)
      note_error($sformatf("%s: only %0d of %0d concurrent bursts gave correct records", name,
                           concurrent, case_concurrent));
    if (figures) begin
      reg_read(ADDR_SAMPLE_ERR, sample_err);
      $display("FIGURE lanes %0d", n_lanes);
      $display("FIGURE concurrent_bursts %0d", concurrent);
      $display("FIGURE dropped_samples %0d", sample_err[15:0]);
      foreach (case_keys[i])
        if (case_keys[i] != "n_lanes" && case_keys[i] != "samples")
          say($sformatf("%s: case %s %s", name, case_keys[i], case_values[i]));
    end
  endtask

  // Power-on reset and identification
  // Drive rst_n low and spi_cs_n high after time 0 so that asynchronous resets see an edge.
  task automatic start_chip();
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    reset_bookkeeping();
    #(150.0 + 10.0 * (rand32() % 100) / 100.0);
    release_reset();
    monitor_on = 1'b1;
    identify_chip();
  endtask

  task automatic identify_chip();
    bit [31:0] id;
    reg_read(ADDR_ID, id);
    if (id[31:8] !== ID_UPPER[31:8])
      fail($sformatf("ID reads %08h, expected 455401xx", id));
    n_lanes = int'(id[7:0]);
    if (n_lanes < 3 || n_lanes > 5)
      fail($sformatf("ID gives %0d lanes, outside 3 to 5", n_lanes));
    say($sformatf("chip has %0d lanes", n_lanes));
  endtask

  // Registers at their reset values, read right after a chip reset. TIME runs on,
  // and IRQ_STATUS[0] compares the FIFO count with IRQ_THRESH, which is 0 after reset.
  task automatic check_reset_values(string what);
    bit [6:0]  addrs[$];
    bit [31:0] values[$];
    bit [31:0] masks[$];
    addrs = {ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_IRQ_THRESH,
             ADDR_BURST_LEN, ADDR_PILOT_LEN, ADDR_DSP_CFG, ADDR_SYNC_LO, ADDR_SYNC_HI,
             ADDR_SYNC_THRESH, ADDR_FLL_CFG, ADDR_PPS_COUNT, ADDR_PPS_TIME, ADDR_MISSED,
             ADDR_SAMPLE_ERR, ADDR_MEAS_DROP, ADDR_TRACK_SEL, ADDR_TRACK_CMD,
             7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F, 7'h20, 7'h21, 7'h22,
             ADDR_MEAS_W0, 7'h2A, 7'h2B, 7'h2C, ADDR_MEAS_POP};
    foreach (addrs[i])
      masks.push_back((addrs[i] == ADDR_IRQ_STATUS) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    read_list(addrs, values);
    foreach (addrs[i])
      if ((values[i] & masks[i]) !== 32'd0)
        note_error($sformatf("%s: register 0x%02h reads %08h after reset, expected 0", what,
                             addrs[i], values[i]));
    check_time(what);
    say($sformatf("%s: %0d registers at their reset values", what, addrs.size()));
  endtask

  // TIME is taken at most 8 clk cycles after its frame and lags the pins by a few samples.
  task automatic check_time(string what);
    int now;
    spi_frame(1'b1, ADDR_TIME, '0, .check(1'b1), .mask('0));
    now = stream_time();
    spi_frame(1'b1, ADDR_ID, '0);
    if (int'(spi_data) < now - 10 || int'(spi_data) > now + 6)
      note_error($sformatf("%s: TIME %0d, the pins are at sample %0d", what, spi_data, now));
  endtask

  // The chip's sample time lags the pins by the time its sample path spent in reset.
  int chip_lag = 0;

  task automatic measure_chip_lag();
    int now;
    spi_frame(1'b1, ADDR_TIME, '0, .check(1'b1), .mask('0));
    now = stream_time();
    spi_frame(1'b1, ADDR_ID, '0);
    chip_lag = now - int'(spi_data) - 2;
  endtask

  // Timestamp fields that the next record will carry
  task automatic read_pps(output bit seen, output bit [15:0] count, output bit [31:0] pps_time);
    bit [6:0]  addrs[$];
    bit [31:0] values[$];
    addrs = {ADDR_PPS_COUNT, ADDR_PPS_TIME};
    read_list(addrs, values);
    seen = values[0][16];
    count = values[0][15:0];
    pps_time = values[1];
  endtask

  // Check TRACK_STAT of some tracks: neither valid nor in flight.
  task automatic check_tracks_clear(int tracks[$], string what);
    foreach (tracks[i]) begin
      reg_write(ADDR_TRACK_SEL, 32'(tracks[i]));
      expect_reg(ADDR_TRACK_CMD, 32'd0, 32'h7, $sformatf("%s: TRACK_STAT of track %0d", what, tracks[i]));
    end
    spi_frame(1'b1, ADDR_ID, '0);
  endtask

  task automatic read_missed(output int missed);
    bit [31:0] value;
    reg_read(ADDR_MISSED, value);
    if (value[31:16] !== 16'd0)
      note_error($sformatf("MISSED %08h has upper bits set", value));
    missed = int'(value[15:0]);
  endtask

  task automatic expect_idle_lanes(string what);
    bit [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[4:0] !== 5'd0)
      note_error($sformatf("%s: STATUS lane busy %05b, expected all lanes free", what, value[4:0]));
    if (value[8] !== ctrl_shadow[0])
      note_error($sformatf("%s: STATUS[8] %b with CTRL[0] = %b", what, value[8], ctrl_shadow[0]));
  endtask

  task automatic drain_and_check(string what);
    int popped;
    records_read = 0;
    records_matched = 0;
    record_errors = 0;
    drain(popped);
    check_all_seen(what);
  endtask

  task automatic queue_expected(record_t record, int lane = -1);
    record.lane = lane;
    expected.push_back(record);
  endtask

  function automatic bit [47:0] random_sync_word();
    return {rand32(), rand32()};
  endfunction

  // Runs

  // Watchdog
  task automatic watchdog();
    real limit_ns;
    limit_ns = (test_name == "workload" || test_name == "fifo_full") ? 60.0e6 : 20.0e6;

    // Size the long case's watchdog from its span once it is loaded
    if (test_name == "gaps") begin
      wait (case_span > 0);
      limit_ns = 1.1 * 12.5 * real'(case_span) + 20.0e6;
      say($sformatf("watchdog at %0.1f ms", limit_ns * 1.0e-6));
    end
    #(limit_ns);
    fail($sformatf("watchdog: test=%s still running after %0.0f us", test_name, limit_ns / 1000.0));
  endtask

  // Model cases
  task automatic run_case_test(string name);
    start_chip();
    play_case(name, 0, 1'b0);
  endtask

  task automatic run_workload();
    start_chip();
    play_case("workload", 0, 1'b1);
  endtask

  // Read each track's first-burst frequencies from the truth of a case
  task automatic load_truth(string name);
    int        fd;
    string     line;
    int        track;
    int        start;
    bit [31:0] loaded;
    bit [31:0] true_start;
    bit [31:0] true_end;

    truth_start_error.delete();
    truth_end.delete();
    open_file(case_path(name, "truth.txt"), fd);
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%d %d %h %h %h", track, start, loaded, true_start, true_end) != 5)
        fail($sformatf("%s: bad line in truth.txt: %s", name, line));
      truth_start_error[track] = longint'($signed(loaded - true_start));
      truth_end[track] = true_end;
      if (truth_start_error[track] == 0)
        fail($sformatf("%s: truth.txt gives track %0d no start error", name, track));
    end
    $fclose(fd);
    if (truth_end.size() == 0)
      fail($sformatf("%s: truth.txt lists no track", name));
  endtask

  // The first burst must leave at most 10% of the start error
  task automatic check_first_burst(int track, bit [31:0] measured);
    longint start_error;
    longint end_error;
    real    kept;
    start_error = truth_start_error[track];
    end_error = longint'($signed(measured - truth_end[track]));
    kept = 100.0 * real'(end_error < 0 ? -end_error : end_error) /
           real'(start_error < 0 ? -start_error : start_error);
    say($sformatf("track %0d first burst: error %0.2f Hz at start, %0.2f Hz at end, %0.1f%% removed",
                  track, real'(start_error) * FREQ_WORD_HZ, real'(end_error) * FREQ_WORD_HZ,
                  100.0 - kept));
    if (10 * (end_error < 0 ? -end_error : end_error) > (start_error < 0 ? -start_error : start_error))
      note_error($sformatf("track %0d keeps %0.1f%% of its start error after the first burst, limit 10%%",
                           track, kept));
  endtask

  task automatic run_pull_in();
    start_chip();
    load_truth("pull_in");
    play_case("pull_in", 0, 1'b0);
    foreach (truth_end[track])
      if (!first_freq.exists(track))
        note_error($sformatf("pull_in: no record of track %0d to check its first burst", track));
  endtask

  // Read the load frequency, true carrier and sync word position of every burst of a case
  task automatic load_burst_truth(string name);
    int        fd;
    string     line;
    int        track;
    int        start;
    bit [59:0] loaded;
    bit [31:0] carrier;
    int        peak;

    truth_load.delete();
    truth_carrier.delete();
    truth_peak.delete();
    truth_checked.delete();
    open_file(case_path(name, "truth.txt"), fd);
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%d %d %h %h %d", track, start, loaded, carrier, peak) != 5)
        fail($sformatf("%s: bad line in truth.txt: %s", name, line));
      truth_load[burst_key(track, start)] = loaded;
      truth_carrier[burst_key(track, start)] = carrier;
      truth_peak[burst_key(track, start)] = peak;
      truth_checked[burst_key(track, start)] = 2'b00;
    end
    $fclose(fd);
    if (truth_load.size() == 0)
      fail($sformatf("%s: truth.txt lists no burst", name));
    say($sformatf("case %s: truth of %0d bursts", name, truth_load.size()));
  endtask

  // Play a case with exact records and the prediction of every burst checked
  task automatic play_checked_case(string name);
    int unchecked;
    realtime begin_time;
    exact_records = 1'b1;
    predict_check = 1'b1;
    predictions_checked = 0;
    reads_off_burst = 0;
    worst_error_hz = 0.0;
    load_burst_truth(name);
    begin_time = $realtime;
    play_case(name, 0, 1'b0);
    unchecked = 0;
    foreach (truth_checked[key])
      if (truth_checked[key] != 2'b11) begin
        unchecked++;
        $display("[%0d ns] burst %s: %s", $time, key,
                 truth_checked[key][0] ? "no record" : "no state read before it");
      end
    if (unchecked > 0)
      note_error($sformatf("%s: %0d of %0d bursts were not checked", name, unchecked, truth_checked.size()));
    say($sformatf("%s: %0d records compared exactly, %0d predictions checked, largest %0.2f Hz at %s, %0d state reads named no burst",
                  name, records_matched, predictions_checked, worst_error_hz, worst_burst, reads_off_burst));
    $display("FIGURE records_compared %0d", records_matched);
    $display("FIGURE predictions_checked %0d", predictions_checked);
    $display("FIGURE largest_prediction_error_hz %0.2f", worst_error_hz);
    $display("FIGURE simulated_ms %0.3f", ($realtime - begin_time) * 1.0e-6);
  endtask

  task automatic run_gaps();
    start_chip();
    play_checked_case("gaps");
  endtask

  // The wrap case starts its sample time near 2^32, which no run from reset can reach. With
  // ELBE_TRK_TIME_PRESET defined, and only then, the bench presets the chip's sample time
  // counter and the broadcast time after the chip reset, while samp_clk is stopped and no
  // sample has arrived. This is the one place where the bench looks inside the chip, and a
  // build without the hierarchy named here fails to compile.
  bit [31:0] preset_base = '0;

  task automatic start_chip_at(bit [31:0] base);
    bit [31:0] now;
`ifdef ELBE_TRK_TIME_PRESET
    samp_hold = 1'b1;
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    reset_bookkeeping();
    wait (samp_stopped);
    #(150.0);
    release_reset();
    repeat (8)
      @(posedge clk);
    if (dut.u_timebase.now !== 32'd0 || dut.u_sample_fifo.sample_time !== 16'd0)
      fail($sformatf("sample time is %08h and broadcast time %04h before the preset, expected 0",
                     dut.u_timebase.now, dut.u_sample_fifo.sample_time));
    preset_base = base;
    force dut.u_timebase.now = preset_base;
    force dut.u_sample_fifo.sample_time = preset_base[15:0];
    @(posedge clk);
    #1.0;
    release dut.u_timebase.now;
    release dut.u_sample_fifo.sample_time;
    @(posedge clk);
    #1.0;
    if (dut.u_timebase.now !== base || dut.u_sample_fifo.sample_time !== base[15:0])
      fail($sformatf("the preset sample time did not hold: %08h and %04h, expected %08h",
                     dut.u_timebase.now, dut.u_sample_fifo.sample_time, base));
    say($sformatf("sample time preset to %08h before the first sample", base));
    samp_hold = 1'b0;
    monitor_on = 1'b1;
    identify_chip();
    reg_read(ADDR_TIME, now);
    if (now - base > 32'd2000)
      fail($sformatf("TIME reads %08h after the preset to %08h", now, base));
`else
    fail("the sample time preset needs the bench built with ELBE_TRK_TIME_PRESET defined");
`endif
  endtask

  // Take the time base of a case from its case.txt
  task automatic read_time_base(string name, output bit [31:0] base);
    int    fd;
    string line;
    string key;
    string value;
    base = '0;
    open_file(case_path(name, "case.txt"), fd);
    while ($fgets(line, fd) != 0)
      if (!skip_line(line) && $sscanf(line, "%s %s", key, value) == 2 && key == "time_base")
        base = 32'(value.atohex());
    $fclose(fd);
    if (base == '0)
      fail($sformatf("%s: case.txt gives no time_base", name));
  endtask

  task automatic run_wrap();
    bit [31:0] base;
    read_time_base("wrap", base);
    start_chip_at(base);
    play_checked_case("wrap");
  endtask

  // Tracks for the bench's own bursts
  function automatic bit [15:0] random_axis_phase();
    bit [31:0] draw;
    draw = rand32();
    return {draw[9:8], 6'd0, draw[7:0]};
  endfunction

  function automatic track_state_t quiet_state(bit [31:0] next, bit [23:0] interval);
    track_state_t state;
    state.freq = '0;
    state.rate = '0;
    state.interval = interval;
    state.phase = random_axis_phase();
    state.last = next - 32'd4096;
    state.next = next;
    return state;
  endfunction

  function automatic track_state_t random_state(bit [31:0] next);
    track_state_t state;
    bit [31:0]    draw;
    state.freq = {rand32(), rand32()};
    draw = (rand32() & 32'h0000_3FFF) - 32'h2000;
    state.rate = draw[23:0];
    draw = 32'd128 + rand32() % 256;
    state.interval = draw[23:0];
    draw = rand32();
    state.phase = draw[15:0];
    state.last = next - rand32() % 32'h0010_0000;
    state.next = next;
    return state;
  endfunction

  // Earliest start of a burst whose programming takes the given number of frames
  function automatic int start_after_frames(int frames, int margin);
    return stream_time() + frames * 200 + margin;
  endfunction

  // Bursts on every lane from noise, so that the loop and the lanes hold state.
  task automatic launch_noise_bursts(int tracks[$], output int first, output int last_start);
    track_state_t state;
    pattern_seed = rand32();
    stream_kind = STREAM_NOISE;
    set_config(768, 128, 0, 0, random_sync_word(), 400, 32'hFFFF_0F00);
    reg_write_changed(ADDR_CTRL, 32'h2);
    first = start_after_frames(9 * tracks.size(), 400);
    foreach (tracks[i]) begin
      state = random_state(32'(first + 60 * i));
      write_track(tracks[i], state, 1'b1);
    end
    last_start = first + 60 * (tracks.size() - 1);
  endtask

  function automatic int lane_tracks(int index);
    int list[5];
    list = '{9, 77, 130, 201, 255};
    return list[index];
  endfunction

  // Burst from a known pattern; its start shows in the peak index and magnitude.
  task automatic pattern_burst_check(string what);
    track_state_t state;
    int           track;
    int           next;
    record_t      record;
    bit           pps_seen;
    bit [15:0]    pps_count;
    bit [31:0]    pps_time;
    pattern_seed = rand32();
    stream_kind = STREAM_PATTERN;
    set_config(768, 128, 0, 0, random_sync_word(), rand_range(0, 1200), rand32() & 32'hFFFF_FF1F);
    reg_write_changed(ADDR_CTRL, 32'h2);
    track = rand_range(0, 255);
    read_pps(pps_seen, pps_count, pps_time);
    next = start_after_frames(9, 300);
    state = quiet_state(32'(next), 24'hFF_FFFF);
    write_track(track, state, 1'b1);
    record = predict_burst(track, 32'(next), state, pps_seen, pps_count, pps_time);
    expected = {};
    queue_expected(record, 0);
    wait_sample(next + 768 + 150);
    drain_and_check(what);
    expect_idle_lanes(what);
  endtask

  // Burst from constant samples, which needs no exact sample alignment.
  task automatic dc_burst_check(string what);
    track_state_t state;
    int           track;
    int           next;
    record_t      record;
    bit           pps_seen;
    bit [15:0]    pps_count;
    bit [31:0]    pps_time;
    pick_dc_level();
    stream_kind = STREAM_DC;
    set_config(768, 128, 0, 0, random_sync_word(), rand_range(0, 3000), rand32() & 32'hFFFF_FF1F);
    reg_write_changed(ADDR_CTRL, 32'h2);
    track = rand_range(0, 255);
    read_pps(pps_seen, pps_count, pps_time);
    measure_chip_lag();
    next = start_after_frames(9, 300) - chip_lag;
    state = quiet_state(32'(next), 24'hFF_FFFF);
    write_track(track, state, 1'b1);
    record = predict_burst(track, 32'(next), state, pps_seen, pps_count, pps_time);
    expected = {};
    queue_expected(record, 0);
    wait_sample(next + chip_lag + 768 + 200);
    drain_and_check(what);
    expect_idle_lanes(what);
  endtask

  // Chip reset in mid-traffic
  task automatic run_reset_chip();
    int           tracks[$];
    int           first;
    int           last_start;
    int           missed;
    int           popped;
    int           keeper;
    bit [31:0]    words[$];
    bit [6:0]     staging[$];
    track_state_t kept;
    start_chip();
    load_case("contention");
    for (int i = 0; i < n_lanes; i++)
      tracks.push_back(lane_tracks(i));

    // Store a state that the reset must leave in the SRAM
    keeper = 33;
    kept = random_state(32'h1234_5678);
    write_track(keeper, kept, 1'b0);

    // Reset in the middle of a frame, which the host then abandons
    say("reset_chip: noise bursts on every lane, then a reset during a frame");
    launch_noise_bursts(tracks, first, last_start);
    fork
      pps_pulse(first + 100);
    join_none
    wait_sample(last_start + 200);
    if ($realtime < spi_ready_at)
      #(spi_ready_at - $realtime);
    fork
      spi_frame(1'b0, ADDR_FLL_CFG, 32'h1234_5678, .edges(30));
      begin
        #(SPI_HALF + 12 * 2 * SPI_HALF + 5.0);
        pulse_reset();
      end
    join
    check_reset_values("reset_chip after a reset during a frame");
    tracks.push_back(keeper);
    tracks.push_back(rand_range(0, 255));
    check_tracks_clear(tracks, "reset_chip");

    // Read back the stored state
    track_command(keeper, CMD_READ);
    staging = {7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F};
    read_list(staging, words);
    if (words[0] != kept.freq[31:0] || words[1][27:0] != kept.freq[59:32] ||
        words[2] != {kept.interval[7:0], kept.rate} || words[3] != {kept.phase, kept.interval[23:8]} ||
        words[4] != kept.last || words[5] != kept.next)
      note_error($sformatf("reset_chip: track %0d state changed across the reset: %p", keeper, words));

    // No track may start from what the SRAM still holds
    say("reset_chip: scheduler on with an empty valid vector");
    quiet = 1'b1;
    reg_write(ADDR_CTRL, 32'h2);
    wait_sample(last_start + 768 + 400);
    expected = {};
    drain_and_check("reset_chip, old tracks");
    read_missed(missed);
    if (missed != 0)
      note_error($sformatf("reset_chip: %0d bursts missed with no valid track", missed));
    expect_idle_lanes("reset_chip, old tracks");
    quiet = 1'b0;

    // A 1PPS level that is already high when the reset ends is not an edge
    say("reset_chip: pps held high through a chip reset");
    if ($realtime < spi_ready_at)
      #(spi_ready_at - $realtime);
    rst_n = 1'b0;
    reset_bookkeeping();
    pps = 1'b1;
    #(RESET_MIN);
    release_reset();
    wait_samples(200);
    expect_reg(ADDR_PPS_COUNT, 32'd0, '1, "PPS_COUNT with pps high through the reset");
    pps = 1'b0;
    wait_samples(100);
    #2.3;
    pps = 1'b1;
    wait_samples(20);
    expect_reg(ADDR_PPS_COUNT, 32'h0001_0001, '1, "PPS_COUNT after the first edge past the reset");
    spi_frame(1'b1, ADDR_ID, '0);
    pps = 1'b0;

    // Reset between frames, with the next frame starting as rst_n rises
    say("reset_chip: noise bursts again, reset between frames");
    tracks = {};
    for (int i = 0; i < n_lanes; i++)
      tracks.push_back(lane_tracks(i));
    launch_noise_bursts(tracks, first, last_start);
    wait_sample(last_start + 300);
    if ($realtime < spi_ready_at)
      #(spi_ready_at - $realtime);
    pulse_reset();
    check_reset_values("reset_chip after a reset between frames");
    check_tracks_clear(tracks, "reset_chip");
    reg_write(ADDR_TRACK_SEL, 32'h0);

    // The model case, played late, must give its records
    say("reset_chip: contention case after the reset");
    play_case("contention", stream_time() + 200, 1'b0);
  endtask

  // SPI frames with spi_cs_n at its earliest rise
  task automatic run_reset_spi();
    bit [6:0]  regs[$];
    bit [6:0]  addr;
    bit [31:0] value;
    bit [31:0] old;
    int        cuts[$];
    start_chip();
    quiet = 1'b1;
    regs = {ADDR_BURST_LEN, ADDR_PILOT_LEN, ADDR_DSP_CFG, ADDR_SYNC_LO, ADDR_SYNC_HI,
            ADDR_SYNC_THRESH, ADDR_FLL_CFG, ADDR_TRACK_SEL, 7'h1A, 7'h1B, 7'h1C, 7'h1D,
            7'h1E, 7'h1F, ADDR_IRQ_THRESH, ADDR_CTRL};

    say("reset_spi: write and read back at 64 phases against clk");
    for (int p = 0; p < 64; p++) begin
      addr = regs[p % regs.size()];
      value = rand32() & write_mask(addr);
      if (addr == ADDR_DSP_CFG && value[6:4] > 3'd4)
        value[6:4] = 3'd4;
      align_frame(real'(p) / 64.0);
      reg_write(addr, value);
      align_frame(real'((p * 23) % 64) / 64.0);
      expect_reg(addr, value, '1, $sformatf("reset_spi phase %0d", p));
    end
    spi_frame(1'b1, ADDR_ID, '0);

    // Unlisted and read-only addresses
    say("reset_spi: unlisted and read-only addresses");
    foreach (regs[i])
      if (regs[i] != ADDR_CTRL)
        reg_write(regs[i], '0);
    reg_write(ADDR_CTRL, '0);
    for (int i = 0; i < 6; i++) begin
      bit [6:0] list[6];
      list = '{7'h06, 7'h0F, 7'h16, 7'h23, 7'h30, 7'h7F};
      reg_write(list[i], rand32());
      expect_reg(list[i], '0, '1, "unlisted address after a write");
    end
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, id_value(), '1, "ID after a write");
    reg_write(ADDR_PPS_TIME, 32'hFFFF_FFFF);
    expect_reg(ADDR_PPS_TIME, '0, '1, "PPS_TIME after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, '0, '1, "STATUS after a write");
    foreach (regs[i])
      if (regs[i] != ADDR_CTRL)
        expect_reg(regs[i], '0, '1, "register after writes to other addresses");
    spi_frame(1'b1, ADDR_ID, '0);

    // Aborted frames are discarded and leave MISO as it was
    say("reset_spi: frames cut short by spi_cs_n");
    cuts = {1, 2, 8, 20, 32, 39};
    foreach (cuts[i]) begin
      addr = regs[(i * 5) % (regs.size() - 1)];
      value = rand32() & write_mask(addr);
      if (addr == ADDR_DSP_CFG && value[6:4] > 3'd4)
        value[6:4] = 3'd4;
      reg_write(addr, value);
      old = value;
      spi_frame(1'b0, addr, ~old & write_mask(addr), .edges(cuts[i]));
      expect_reg(addr, old, '1, $sformatf("value after a write cut at edge %0d", cuts[i]));
      spi_frame(1'b1, ADDR_MISSED, '0, .edges(cuts[i]));
      spi_frame(1'b1, ADDR_ID, '0);
    end
    spi_frame(1'b1, ADDR_ID, '0);
  endtask

  // Sample-path reset
  task automatic run_reset_sample();
    start_chip();
    reset_sample_mid_burst();
    reset_sample_sweep();
    reset_sample_stalled_clock();
  endtask

  // Release the sample path while samp_clk is stopped. The broadcast time then
  // reads 0 until the first sample arrives, and a burst that starts at sample
  // 65536 is loaded against it. The burst must still wait for its own sample.
  task automatic reset_sample_stalled_clock();
    track_state_t state;
    record_t      record;
    bit [31:0]    value;
    bit           pps_seen;
    bit [15:0]    pps_count;
    bit [31:0]    pps_time;
    int           track;
    int           missed;

    say("reset_sample: release with samp_clk stopped, burst start at sample 65536");
    pick_dc_level();
    stream_kind = STREAM_DC;
    set_config(64, 0, 0, 0, random_sync_word(), rand_range(0, 3000), rand32() & 32'hFFFF_FF1F);
    track = rand_range(1, 255);
    read_pps(pps_seen, pps_count, pps_time);
    reg_write(ADDR_MISSED, 32'd0);
    measure_chip_lag();

    // Stop the samples, then reset the sample path
    wait_sample(65536 - 900 + chip_lag);
    samp_hold = 1'b1;
    wait (samp_stopped);
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_TIME, value);
    if (int'(value) < 65536 - LEAD || int'(value) > 65536 - 200)
      fail($sformatf("reset_sample: TIME %0d with samp_clk stopped, expected about %0d", value, 65536 - 900));

    // Load the burst while no sample arrives
    state = quiet_state(32'd65536, 24'hFF_FFFF);
    write_track(track, state, 1'b1);
    reg_write(ADDR_CTRL, 32'h2);
    #2000.0;
    expect_reg(ADDR_STATUS, 32'h0000_0001, 32'h01FF_011F, "STATUS with the burst loaded and samp_clk stopped");
    spi_frame(1'b1, ADDR_ID, '0);

    // Nothing may finish before sample 65536
    samp_hold = 1'b0;
    wait_samples(300);
    expect_reg(ADDR_STATUS, 32'h0000_0001, 32'h01FF_011F, "STATUS 400 samples before the burst start");
    spi_frame(1'b1, ADDR_ID, '0);

    expected = {};
    record = predict_burst(track, 32'd65536, state, pps_seen, pps_count, pps_time);
    queue_expected(record, 0);
    wait_sample(65536 + chip_lag + 64 + 400);
    drain_and_check("reset_sample after a release with samp_clk stopped");
    read_missed(missed);
    if (missed != 0)
      note_error($sformatf("reset_sample: MISSED %0d after a burst loaded with samp_clk stopped", missed));
    track_command(track, CMD_CLEAR);
    expect_idle_lanes("reset_sample after a release with samp_clk stopped");
  endtask

  task automatic reset_sample_mid_burst();
    int           tracks[$];
    track_state_t states[$];
    track_state_t state;
    int           first;
    int           set_at;
    int           waiting;
    int           missed;
    int           frames;
    record_t      record;

    say("reset_sample: every lane in a noise burst, one more track waiting");
    for (int i = 0; i < n_lanes; i++)
      tracks.push_back(5 + 55 * i);
    waiting = 250;
    pattern_seed = rand32();
    stream_kind = STREAM_NOISE;
    set_config(768, 128, 0, 0, random_sync_word(), rand_range(0, 3000), 32'hFFFF_0F00);
    frames = 9 * (tracks.size() + 1) + 2;
    first = start_after_frames(frames, 1200);
    foreach (tracks[i]) begin
      state = quiet_state(32'(first + 60 * i), 24'd256);
      states.push_back(state);
      write_track(tracks[i], state, 1'b1);
    end
    set_at = first + 60 * (tracks.size() - 1) + 200;
    state = quiet_state(32'(set_at + 600), 24'hFF_FFFF);
    write_track(waiting, state, 1'b1);
    reg_write(ADDR_CTRL, 32'h2);

    // Constant samples from the reset on
    wait_sample(set_at - 170);
    pick_dc_level();
    stream_kind = STREAM_DC;
    reg_write(ADDR_CTRL, 32'h3);
    expect_reg(ADDR_STATUS, 32'h0000_0100, 32'h0000_011F, "STATUS during the sample-path reset");
    reg_write(ADDR_CTRL, 32'h2);

    // The waiting track takes lane 0, the aborted ones return one interval later
    expected = {};
    record = predict_burst(waiting, state.next, state, 1'b0, 16'd0, 32'd0);
    queue_expected(record, 0);
    foreach (tracks[i]) begin
      record = predict_burst(tracks[i], states[i].next + 32'd4096, states[i], 1'b0, 16'd0, 32'd0);
      queue_expected(record);
    end
    wait_sample(first + 60 * (tracks.size() - 1) + 4096 + 768 + 700);
    read_missed(missed);
    say($sformatf("reset_sample: %0d aborted bursts, MISSED = %0d", tracks.size(), missed));
    if (missed < tracks.size() || missed > 2 * tracks.size())
      note_error($sformatf("reset_sample: MISSED %0d after aborting %0d bursts", missed, tracks.size()));
    reg_write(ADDR_CTRL, 32'h0);
    drain_and_check("reset_sample after a reset in mid-burst");
    expect_idle_lanes("reset_sample after a reset in mid-burst");
  endtask

  // One repeatable trial: the sample-path reset is taken offset clk cycles after a fixed point.
  realtime reset_rise = 0;

  task automatic sample_reset_trial(int offset, bit full, output int missed);
    track_state_t state;
    record_t      record;
    int           missed_after;
    if (verbose)
      say($sformatf("reset_sample: trial at offset %0d", offset));
    pulse_reset_aligned();
    reset_rise = $realtime;
    stream_kind = STREAM_DC;

    // Frames at fixed times after rst_n, so the slot start falls on the same cycle
    reg_write(ADDR_BURST_LEN, 32'd768);
    reg_write(ADDR_PILOT_LEN, 32'd128);
    reg_write(7'h1D, 32'h0000_FFFF);
    reg_write(7'h1F, 32'd2700);
    reg_write(ADDR_TRACK_CMD, CMD_WRITE);
    reg_write(ADDR_TRACK_CMD, CMD_SET);
    reg_write(ADDR_CTRL, 32'h2);
    #(reset_rise + 17000.0 + offset * clk_period - $realtime);
    reg_write(ADDR_CTRL, 32'h3);
    reg_write(ADDR_CTRL, 32'h2);
    read_missed(missed);
    if (!full)
      return;

    // The burst must start where it was programmed
    state.freq = '0;
    state.rate = '0;
    state.interval = 24'hFF_FF00;
    state.phase = '0;
    state.last = '0;
    state.next = 32'd2700;
    record = predict_burst(0, 32'd2700, state, 1'b0, 16'd0, 32'd0);
    expected = {};
    queue_expected(record, 0);
    wait_sample(2700 + 768 + 600);
    drain_and_check($sformatf("reset_sample offset %0d", offset));
    expect_idle_lanes($sformatf("reset_sample offset %0d", offset));
    read_missed(missed_after);
    if (missed_after != missed)
      note_error($sformatf("reset_sample offset %0d: MISSED went from %0d to %0d after the release",
                           offset, missed, missed_after));
  endtask

  task automatic reset_sample_sweep();
    int low;
    int high;
    int middle;
    int missed;
    say("reset_sample: finding the slot-start cycle of track 0");
    pick_dc_level();
    low = 0;
    high = 1600;
    sample_reset_trial(low, 1'b0, missed);
    if (missed != 0)
      fail($sformatf("reset_sample: MISSED %0d with the reset taken before the track was due", missed));
    sample_reset_trial(high, 1'b0, missed);
    if (missed != 1)
      fail($sformatf("reset_sample: MISSED %0d with the reset taken after the slot start, expected 1", missed));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      sample_reset_trial(middle, 1'b0, missed);
      if (missed > 1)
        fail($sformatf("reset_sample: MISSED %0d at offset %0d", missed, middle));
      if (missed == 1)
        high = middle;
      else
        low = middle;
    end
    say($sformatf("reset_sample: slot start lies between offsets %0d and %0d", low, high));

    // Sweep the reset over the cycles around and through the load
    for (int offset = high - 3; offset <= high + 10; offset++) begin
      sample_reset_trial(offset, 1'b1, missed);
      say($sformatf("reset_sample: reset at commit offset %0d cycles, MISSED %0d", offset - high, missed));
      if (missed != ((offset >= high) ? 1 : 0))
        note_error($sformatf("reset_sample: reset at commit offset %0d cycles gave MISSED %0d",
                             offset - high, missed));
    end
  endtask

  // Stop the random traffic and throw its records away.
  task automatic quiesce();
    int popped;
    reg_write(ADDR_CTRL, 32'h0);
    foreach (activity_tracks[i])
      track_command(activity_tracks[i], CMD_CLEAR);
    activity_tracks = {};
    wait_samples(1200);
    discard_records = 1'b1;
    drain(popped);
    discard_records = 1'b0;
    say($sformatf("random traffic stopped, %0d records discarded", popped));
  endtask

  // Random traffic before a reset
  task automatic random_activity(int most_tracks = 3);
    bit [31:0]    draw;
    track_state_t state;
    int           count;
    int           next;
    pattern_seed = rand32();
    stream_kind = STREAM_NOISE;
    if (rand32() % 2 == 0)
      set_config(768, 128, int'(rand32() % 2), int'(rand32() % 2), random_sync_word(),
                 rand_range(0, 4000), rand32() & 32'hFFFF_FF1F);
    count = rand_range(0, most_tracks);
    for (int i = 0; i < count; i++) begin
      next = start_after_frames(9, rand_range(-200, 1500));
      state = random_state(32'(next));
      activity_tracks.push_back(rand_range(0, 255));
      write_track(activity_tracks[$], state, 1'b1);
    end
    draw = rand32();
    reg_write(ADDR_CTRL, {30'd0, draw[0], 1'b0});
    if (rand32() % 2 == 0)
      fork
        pps_pulse(stream_time() + rand_range(10, 300));
      join_none
    wait_samples(rand_range(0, 800));
  endtask

  // Registers that a reset must clear, and the first frame after it
  task automatic quick_reset_checks(string what);
    bit [6:0]  addrs[$];
    bit [31:0] values[$];
    addrs = {ADDR_CTRL, ADDR_STATUS, ADDR_MISSED, ADDR_SAMPLE_ERR, ADDR_PPS_COUNT, ADDR_BURST_LEN,
             ADDR_FLL_CFG, ADDR_SYNC_THRESH, ADDR_TRACK_SEL, ADDR_IRQ_ENABLE, ADDR_MEAS_POP};
    read_list(addrs, values);
    foreach (addrs[i])
      if (values[i] !== 32'd0)
        note_error($sformatf("%s: register 0x%02h reads %08h after reset", what, addrs[i], values[i]));
    check_time(what);
    reg_write(ADDR_FLL_CFG, 32'hA5C3_0F1E);
    expect_reg(ADDR_FLL_CFG, 32'hA5C3_0F1E, '1, {what, ": first write after reset"});
    spi_frame(1'b1, ADDR_ID, '0);
  endtask

  // First frame at the host rule's limit, after chip resets at eight phases of clk
  task automatic first_frame_trials();
    bit [31:0] value;
    real       gap;
    for (int phase = 0; phase < 8; phase++) begin
      value = rand32() & write_mask(ADDR_FLL_CFG);
      if ($realtime < spi_ready_at)
        #(spi_ready_at - $realtime);
      rst_n = 1'b0;
      reset_bookkeeping();
      #(RESET_MIN);
      @(posedge clk);
      #(phase * clk_period / 8.0);

      // Write as the first frame, so that a frame the reset drops shows in the read-back
      if (host_wait >= 0.0) begin
        release_reset();
        reg_write(ADDR_FLL_CFG, value);
      end else begin
        fork
          reg_write(ADDR_FLL_CFG, value);
          begin
            #(-host_wait);
            release_reset();
          end
        join
      end
      gap = cs_fall_at - pin_rise_at;
      say($sformatf("reset_min: first frame at clk phase %0d/8, spi_cs_n fell %0.3f ns after rst_n rose",
                    phase, gap));

      // Read the register back, then ID twice so that the first ID read is checked too
      expect_reg(ADDR_FLL_CFG, value, '1, $sformatf("first frame after a reset at clk phase %0d", phase));
      spi_frame(1'b1, ADDR_ID, '0);
      spi_frame(1'b1, ADDR_ID, '0);
    end
    say($sformatf("reset_min: 8 first frames, %0d host rule breaks", rule_breaks));
  endtask

  task automatic run_reset_min();
    bit [31:0] time_before;
    bit [31:0] time_after;
    bit [6:0]  addrs[$];
    bit [31:0] values[$];
    int        cut;
    start_chip();
    quiet = 1'b1;
    first_frame_trials();
    quiet = 1'b0;

    // Chip reset alone, at steps of the sample clock
    for (int phase = 0; phase < 6; phase++) begin
      say($sformatf("reset_min: chip reset %0.1f ns after a samp_clk edge", 0.3 + 2.08 * phase));
      random_activity();
      if ($realtime < spi_ready_at)
        #(spi_ready_at - $realtime);
      @(posedge samp_clk);
      #(0.3 + 2.08 * phase);
      pulse_reset();
      quick_reset_checks($sformatf("chip reset at samp_clk phase %0d", phase));
      if (phase % 2 == 0)
        pattern_burst_check($sformatf("reset_min pattern burst after chip reset at phase %0d", phase));
    end

    // Chip reset at steps through the frame handshake
    for (int step = 0; step < 10; step++) begin
      say($sformatf("reset_min: chip reset %0.1f ns after the 40th SCLK edge", 2.0 + step * 0.9 * clk_period));
      random_activity(step % 3 == 0 ? 1 : 0);
      if ($realtime < spi_ready_at)
        #(spi_ready_at - $realtime);
      fork
        spi_frame(1'b0, ADDR_SYNC_THRESH, 32'h0000_1234, .judge(1'b0));
        begin
          #(SPI_HALF + 39 * 2 * SPI_HALF + 2.0 + step * 0.9 * clk_period);
          pulse_reset();
        end
      join
      spi_fresh = 1'b1;
      pend_valid = 1'b0;
      quick_reset_checks($sformatf("chip reset at handshake step %0d", step));
    end

    // spi_cs_n alone at steps through the handshake, then a frame 400 ns later
    say("reset_min: spi_cs_n rising at steps through the handshake");
    for (int step = 0; step < 12; step++) begin
      bit [31:0] value;
      value = rand32() & 32'hFFFF_FF1F;
      reg_write(ADDR_FLL_CFG, value, 20.0 + 3.3 * step);
      expect_reg(ADDR_FLL_CFG, value, '1, $sformatf("write with spi_cs_n %0.1f ns after the last edge",
                                                    20.0 + 3.3 * step));
    end
    cut = rand_range(1, 39);
    spi_frame(1'b0, ADDR_FLL_CFG, 32'h0, .edges(cut));
    expect_reg(ADDR_FLL_CFG, shadow[ADDR_FLL_CFG], '1, $sformatf("after a frame cut at edge %0d", cut));
    spi_frame(1'b1, ADDR_ID, '0);

    // Sample-path reset alone, one frame long, at steps of the sample clock
    for (int phase = 0; phase < 6; phase++) begin
      say($sformatf("reset_min: sample-path reset at samp_clk phase %0d", phase));
      random_activity(phase % 3 == 0 ? 1 : 0);
      reg_read(ADDR_TIME, time_before);
      if ($realtime < spi_ready_at)
        #(spi_ready_at - $realtime);
      @(posedge samp_clk);
      #(0.3 + 2.08 * phase);
      reg_write(ADDR_CTRL, 32'h3);
      reg_write(ADDR_CTRL, 32'h2);
      addrs = {ADDR_TIME, ADDR_STATUS, ADDR_SAMPLE_ERR};
      read_list(addrs, values);
      time_after = values[0];
      if (time_after < time_before + 32'd200 || time_after > time_before + 32'd800)
        note_error($sformatf("sample-path reset at phase %0d: TIME went from %0d to %0d", phase, time_before, time_after));
      if (values[1][8] !== 1'b0)
        note_error($sformatf("sample-path reset at phase %0d: STATUS[8] still set after the release", phase));
      if (values[2][15:0] !== 16'd0)
        note_error($sformatf("sample-path reset at phase %0d: %0d samples dropped", phase, values[2][15:0]));
    end
    quiesce();
    dc_burst_check("reset_min constant burst after sample-path resets");

    // Chip reset while the sample path is in reset
    say("reset_min: chip reset during the sample-path reset");
    random_activity();
    reg_write(ADDR_CTRL, 32'h3);
    if ($realtime < spi_ready_at)
      #(spi_ready_at - $realtime);
    pulse_reset();
    quick_reset_checks("chip reset during the sample-path reset");
    pattern_burst_check("reset_min pattern burst after chip and sample-path reset");

    // All three: sample-path reset set, a frame cut, and a chip reset in the gap
    say("reset_min: chip reset inside spi_cs_n high after a cut frame, sample path in reset");
    random_activity();
    reg_write(ADDR_CTRL, 32'h3);
    spi_frame(1'b0, ADDR_CTRL, 32'h2, .edges(rand_range(1, 39)));
    #(rand_range(0, 250) * 1.0);
    pulse_reset();
    quick_reset_checks("chip reset in the spi_cs_n gap");
    pattern_burst_check("reset_min pattern burst after all three resets");
  endtask

  // Slot starts close to the due window
  task automatic run_load_bound();
    track_state_t state;
    record_t      record;
    bit [31:0]    pps_time;
    bit [31:0]    pps_count;
    int           next;
    int           missed;
    int           missed_before;
    int           track;
    int           started;
    int           late;
    int           offsets[$];
    int           tracks[$];
    bit [23:0]    rates[$];
    bit [31:0]    spans[$];
    bit [31:0]    draw;
    string        outcome;
    start_chip();

    // One 1PPS edge, so the records carry a timestamp
    fork
      pps_pulse(stream_time() + 20);
    join_none
    wait_samples(200);
    reg_read(ADDR_PPS_TIME, pps_time);
    reg_read(ADDR_PPS_COUNT, pps_count);
    if (pps_count !== 32'h0001_0001)
      note_error($sformatf("PPS_COUNT %08h after one edge", pps_count));

    // Predicted frequency over the rate and elapsed-time range, from zero samples
    say("load_bound: predictor over the rate range");
    stream_kind = STREAM_ZERO;
    set_config(768, 128, 0, 0, random_sync_word(), 0, rand32() & 32'hFFFF_FF1F);
    reg_write(ADDR_CTRL, 32'h2);
    tracks = {3, 50, 100, 150, 200};
    rates = {24'd69_900, 24'hFE_EEF4, 24'h80_0000, 24'h7F_FFFF};
    spans = {32'd80_000_000, 32'd80_000_000, 32'hFFFF_FF00, 32'hFFFF_FFFF};
    draw = rand32() & 32'h00FF_FFFF;
    rates.push_back(draw[23:0]);
    spans.push_back(rand32());
    next = start_after_frames(9 * tracks.size(), 600);
    expected = {};
    foreach (tracks[i]) begin
      state.freq = {rand32(), rand32()};
      state.rate = rates[i];
      state.interval = 24'hFF_FFFF;
      draw = rand32();
      state.phase = draw[15:0];
      state.next = 32'(next + 900 * i);
      state.last = state.next - spans[i];
      write_track(tracks[i], state, 1'b1);
      record = predict_burst(tracks[i], state.next, state, 1'b1, 16'd1, pps_time);
      if (verbose)
        say($sformatf("track %0d: F %015h R %06h last %08h next %08h, expected frequency %08h",
                      tracks[i], state.freq, state.rate, state.last, state.next, record.w1));
      queue_expected(record);
    end
    wait_sample(next + 900 * (tracks.size() - 1) + 768 + 150);
    drain_and_check("load_bound predictor");
    read_missed(missed_before);
    if (missed_before != 0)
      note_error($sformatf("load_bound: %0d predictor bursts missed", missed_before));

    // Valid bit set with the start only just inside the due window
    say("load_bound: starts just inside the due window");
    pattern_seed = rand32();
    stream_kind = STREAM_PATTERN;
    set_config(768, 128, 0, 0, random_sync_word(), rand_range(0, 1200), rand32() & 32'hFFFF_FF1F);
    track = 77;
    state = quiet_state(32'd0, 24'hFF_FFFF);
    state.last = 32'd0;
    write_track(track, state, 1'b0);
    for (int offset = 0; offset <= 160; offset += 8)
      offsets.push_back(offset);
    offsets.push_back(400);
    offsets.push_back(800);
    started = 0;
    late = 0;
    foreach (offsets[i]) begin
      if ($realtime < spi_ready_at)
        #(spi_ready_at - $realtime);
      next = stream_time() + 543 + 64 + offsets[i] - 2;
      state.next = 32'(next);
      reg_write(7'h1F, state.next);
      reg_write(ADDR_TRACK_CMD, CMD_WRITE);
      reg_write(ADDR_TRACK_CMD, CMD_SET);
      wait_sample(next + 768 + 150);
      read_missed(missed);
      expected = {};
      if (missed == missed_before) begin
        record = predict_burst(track, state.next, state, 1'b1, 16'd1, pps_time);
        queue_expected(record, 0);
        started++;
      end else begin
        late++;
        if (missed != missed_before + 1)
          note_error($sformatf("load_bound: MISSED rose by %0d for one burst", missed - missed_before));
        if (offsets[i] >= 400)
          note_error($sformatf("load_bound: burst %0d samples inside the window was missed", offsets[i] + 64));
      end
      outcome = (missed == missed_before) ? "started" : "missed";
      say($sformatf("load_bound: start %0d samples past the window edge at the valid bit: %s",
                    offsets[i], outcome));
      missed_before = missed;
      drain_and_check($sformatf("load_bound offset %0d", offsets[i]));
      reg_write(ADDR_TRACK_CMD, CMD_CLEAR);
    end
    say($sformatf("load_bound: %0d bursts started, %0d missed", started, late));
    if (started == 0)
      note_error("load_bound: no burst started");
  endtask

  // Tracks in flight: no second start, a refused write, a cancelled write-back, a waiting and a late track
  // State writes to a late track at every cycle of its scan visit. Each write
  // lands one cycle earlier against the scan than the one before, and reads the
  // state back into the staging registers. A late write taken from a read
  // older than the state write would show there and be written back by the
  // next command. The valid tracks left by the earlier parts lie at least 70
  // indices away, so their reads never stall the scan next to the track's own.
  task automatic command_meets_scan();
    track_state_t state;
    bit [6:0]     staging[$];
    bit [31:0]    words[$];
    int           track;
    int           missed;
    int           target;

    say("in_flight: state writes to a late track at every phase of the scan");
    track = 120;
    reg_write(ADDR_MISSED, 32'd0);
    state.freq = '0;
    state.rate = '0;
    state.interval = 24'd2048;
    state.phase = '0;
    state.next = 32'(stream_time()) - 32'h4000_0000;
    state.last = state.next - 32'd4096;
    write_track(track, state, 1'b1);

    // Frames 511 cycles apart step back one cycle against the 256-cycle scan
    target = clk_cycles;
    for (int trial = 0; trial < 260; trial++) begin
      target += 511;
      wait (clk_cycles >= target);
      #(0.3 * clk_period);
      reg_write(ADDR_TRACK_CMD, CMD_WRITE | CMD_SET | CMD_READ);
    end

    staging = {7'h1E, 7'h1F};
    read_list(staging, words);
    if (words[0] != state.last || words[1] != state.next)
      note_error($sformatf("in_flight: staging holds last/next %08h/%08h after the writes, expected %08h/%08h",
                           words[0], words[1], state.last, state.next));
    track_command(track, CMD_CLEAR);
    read_missed(missed);
    say($sformatf("in_flight: %0d late visits during the writes", missed));
    if (missed < 256)
      note_error($sformatf("in_flight: MISSED %0d, the late track was not visited on most scans", missed));
    reg_write(ADDR_MISSED, 32'd0);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
  endtask

  // Burst ends of one track at every phase of the scan's read of that track.
  // A read issued just before a write-back and evaluated after the slot is
  // freed sees the old next time, which shows as a missed burst or a second
  // start. The interval is chosen so that the write-backs leave no gap of 1.5
  // cycles or more in the 256-cycle scan. Avoid a step of less than one cycle
  // a burst, because without the read check a scan read that meets a
  // write-back stalls the scan by one cycle, and the phase then locks just
  // short of the window.
  task automatic burst_end_meets_scan();
    track_state_t state;
    record_t      record;
    int           track;
    int           interval;
    int           spacing;
    int           bursts;
    int           first;
    int           missed;
    bit           found;

    // Pick the shortest interval whose burst ends fill the scan
    bursts = 300;
    found = 1'b0;
    for (interval = 128; interval <= 400 && !found; interval++) begin
      bit  filled[512];
      real cycles;
      real phase;
      cycles = 16.0 * interval * 12.5 / clk_period;
      foreach (filled[i])
        filled[i] = 1'b0;
      for (int k = 0; k < bursts; k++) begin
        phase = k * cycles;
        phase = phase - 256.0 * $floor(phase / 256.0);
        filled[int'($floor(2.0 * phase)) % 512] = 1'b1;
      end
      found = 1'b1;
      foreach (filled[i])
        if (!filled[i] && !filled[(i + 1) % 512])
          found = 1'b0;
    end
    interval--;
    if (!found)
      fail("in_flight: no interval up to 400 spreads the burst ends over the scan");
    spacing = 16 * interval;
    say($sformatf("in_flight: %0d burst ends %0d samples apart, spread over the scan of their track",
                  bursts, spacing));

    // Clear the tracks left valid by the earlier parts
    for (int i = 0; i < n_lanes; i++) begin
      track_command(20 + i, CMD_CLEAR);
      for (int round = 0; round < 3; round++)
        track_command(30 + 7 * i + round, CMD_CLEAR);
    end
    track_command(201, CMD_CLEAR);

    set_config(768, 128, 0, 0, random_sync_word(), rand_range(0, 400), shadow[ADDR_FLL_CFG]);
    reg_write(ADDR_MISSED, 32'd0);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    track = 120;
    first = start_after_frames(9, 600);
    state = quiet_state(32'(first), 24'(interval));
    write_track(track, state, 1'b1);
    expected = {};
    for (int k = 0; k <= bursts; k++) begin
      record = predict_burst(track, 32'(first + k * spacing), state, 1'b0, 16'd0, 32'd0);
      if (k == bursts)
        record.w3[19] = 1'b1;
      queue_expected(record, 0);
    end

    // Drain the records as the bursts run
    records_read = 0;
    records_matched = 0;
    record_errors = 0;
    for (int k = 0; k < bursts; k++) begin
      wait_sample(first + k * spacing + 1000);
      if (k % 64 == 63) begin
        int popped;
        drain(popped);
        say($sformatf("in_flight: %0d of %0d bursts ended, %0d records matched", k + 1, bursts,
                      records_matched));
      end
    end

    // Cancel the burst after the last
    wait_sample(first + bursts * spacing + 200);
    track_command(track, CMD_CLEAR);
    wait_sample(first + bursts * spacing + 1000);
    begin
      int popped;
      drain(popped);
    end
    check_all_seen("in_flight burst ends");
    read_missed(missed);
    say($sformatf("in_flight: MISSED %0d after the burst ends", missed));
    if (missed != 0)
      note_error($sformatf("in_flight: MISSED %0d, a scan read taken before a write-back was evaluated as late",
                           missed));
    expect_idle_lanes("in_flight burst ends");
  endtask

  task automatic run_in_flight();
    track_state_t state;
    track_state_t cancelled_state;
    record_t      record;
    bit [31:0]    value;
    bit [6:0]     staging[$];
    bit [31:0]    words[$];
    int           next;
    int           first;
    int           missed;
    int           mains[$];
    int           late_track;
    int           waiting_track;
    int           burst;
    start_chip();
    pattern_seed = rand32();
    stream_kind = STREAM_PATTERN;
    burst = 1536;
    set_config(burst, 128, 0, 0, random_sync_word(), rand_range(0, 400), rand32() & 32'hFFFF_FF1F);
    reg_write(ADDR_CTRL, 32'h2);
    reg_write(ADDR_IRQ_ENABLE, 32'h12);

    // One track in flight while other lanes are free
    say("in_flight: one burst with free lanes, a refused write during it");
    next = start_after_frames(9, 1200);
    state = quiet_state(32'(next), 24'd256);
    write_track(10, state, 1'b1);
    expected = {};
    record = predict_burst(10, state.next, state, 1'b0, 16'd0, 32'd0);
    queue_expected(record, 0);
    reg_write(7'h1A, 32'hFFFF_FFFF);
    wait_sample(next + 20);
    reg_write(ADDR_TRACK_CMD, CMD_WRITE);
    expect_reg(ADDR_TRACK_CMD, 32'h3, 32'h7, "TRACK_STAT of a track in flight");
    expect_reg(ADDR_IRQ_STATUS, 32'h10, 32'h1E, "IRQ_STATUS after a refused write");
    spi_frame(1'b1, ADDR_ID, '0);
    if (irq !== 1'b1)
      note_error("in_flight: irq low after a refused track write with IRQ_ENABLE[4] set");
    reg_write(ADDR_IRQ_STATUS, 32'h10);
    wait_sample(next + burst + 400);
    expect_reg(ADDR_TRACK_CMD, 32'h1, 32'h7, "TRACK_STAT after the burst");
    track_command(10, CMD_CLEAR);
    read_missed(missed);
    if (missed != 0)
      note_error($sformatf("in_flight: MISSED %0d after one burst with free lanes", missed));
    drain_and_check("in_flight single burst");

    // Cancelled write-back: valid cleared in flight
    say("in_flight: valid bit cleared during a burst");
    next = start_after_frames(9, 1200);
    cancelled_state = quiet_state(32'(next), 24'd256);
    write_track(11, cancelled_state, 1'b1);
    record = predict_burst(11, cancelled_state.next, cancelled_state, 1'b0, 16'd0, 32'd0);
    record.w3[19] = 1'b1;
    expected = {};
    queue_expected(record, 0);
    wait_sample(next + 200);
    track_command(11, CMD_CLEAR);
    wait_sample(next + burst + 400);
    expect_reg(ADDR_TRACK_CMD, 32'h0, 32'h7, "TRACK_STAT after a cancelled burst");
    track_command(11, CMD_READ);
    staging = {7'h1E, 7'h1F};
    read_list(staging, words);
    if (words[1] != cancelled_state.next || words[0] != cancelled_state.last)
      note_error($sformatf("in_flight: cancelled burst changed last/next to %0d/%0d", words[0], words[1]));
    drain_and_check("in_flight cancelled burst");

    // Every lane busy: one track waits for a lane, and one is missed when its start comes too close
    say("in_flight: every lane busy, one track waiting and one missed");
    reg_write(ADDR_MISSED, 32'd0);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    for (int i = 0; i < n_lanes; i++)
      mains.push_back(20 + i);
    late_track = 200;
    waiting_track = 201;
    first = start_after_frames(9 * (n_lanes + 2), 1400);
    expected = {};
    foreach (mains[i]) begin
      state = quiet_state(32'(first + 40 * i), 24'hFF_FFFF);
      write_track(mains[i], state, 1'b1);
      queue_expected(predict_burst(mains[i], state.next, state, 1'b0, 16'd0, 32'd0), i);
    end
    state = quiet_state(32'(first + 300), 24'd256);
    write_track(late_track, state, 1'b1);
    queue_expected(predict_burst(late_track, state.next + 32'd4096, state, 1'b0, 16'd0, 32'd0));
    state = quiet_state(32'(first + burst + 350), 24'hFF_FFFF);
    write_track(waiting_track, state, 1'b1);
    queue_expected(predict_burst(waiting_track, state.next, state, 1'b0, 16'd0, 32'd0), 0);
    wait_sample(first + 4096 + 300 + burst + 400);
    track_command(late_track, CMD_CLEAR);
    read_missed(missed);
    if (missed != 1)
      note_error($sformatf("in_flight: MISSED %0d, expected 1 for the track whose start came too close", missed));
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      note_error("in_flight: IRQ_STATUS[1] not set after a missed burst");
    drain_and_check("in_flight every lane busy");
    expect_idle_lanes("in_flight every lane busy");

    // Every lane's correlator with fresh sync words
    for (int round = 0; round < 3; round++) begin
      say($sformatf("in_flight: pattern bursts on every lane, sync word %0d", round));
      set_config(burst, 128, 0, 0, random_sync_word(), rand_range(0, 400), shadow[ADDR_FLL_CFG]);
      first = start_after_frames(8 * n_lanes, 600);
      expected = {};
      for (int i = 0; i < n_lanes; i++) begin
        state = quiet_state(32'(first + 40 * i), 24'hFF_FFFF);
        write_track(30 + 7 * i + round, state, 1'b1);
        queue_expected(predict_burst(30 + 7 * i + round, state.next, state, 1'b0, 16'd0, 32'd0), i);
      end
      wait_sample(first + 40 * n_lanes + burst + 300);
      drain_and_check($sformatf("in_flight sync word %0d", round));
    end
    expect_idle_lanes("in_flight end");
    command_meets_scan();
    burst_end_meets_scan();
  endtask

  // Late track right behind another late track. Track a stays late for the
  // whole run, so each scan visit writes it, and track b is set valid with its
  // start 1,448 samples past. The first visit of b comes in the cycle in which
  // a's late write is requested, and must still count b as missed and move its
  // start on one interval, to 600 samples after the valid bit.
  task automatic late_behind_late_trial(int late_index);
    track_state_t late_state;
    track_state_t state;
    record_t      record;
    bit [6:0]     staging[$];
    bit [31:0]    words[$];
    bit [31:0]    start;
    int           late_track;
    int           track;
    int           set_at;
    int           taken_at;
    int           missed;
    int           late_from;
    int           fewest;
    int           most;
    int           read_at;

    late_track = late_index;
    track = late_index + 1;
    reg_write(ADDR_MISSED, 32'd0);

    // Keep track a late for the whole trial
    measure_chip_lag();
    late_state.freq = {rand32(), rand32()};
    late_state.rate = '0;
    late_state.interval = 24'd128;
    late_state.phase = random_axis_phase();
    late_state.next = 32'(stream_time() - chip_lag) - 32'h1000_0000;
    late_state.last = late_state.next - 32'd4096;
    write_track(late_track, late_state, 1'b1);
    late_from = clk_cycles;

    // Write track b with its valid bit clear, due to be set at sample set_at
    set_at = start_after_frames(9, 400) - chip_lag;
    state.freq = {rand32(), rand32()};
    state.rate = 24'(rand_range(-4096, 4095));
    state.interval = 24'd128;
    state.phase = random_axis_phase();
    state.next = 32'(set_at - 1448);
    state.last = state.next - 32'(rand_range(4096, 65536));
    write_track(track, state, 1'b0);

    // End the valid frame at chip sample set_at
    if (stream_time() > set_at + chip_lag - 180)
      fail($sformatf("late_behind_late: set-up of track %0d ran past sample %0d", track, set_at));
    wait_sample(set_at + chip_lag - 160);
    reg_write(ADDR_TRACK_CMD, CMD_SET);
    taken_at = stream_time() - chip_lag;
    if (abs_int(taken_at - set_at) > 3)
      note_error($sformatf("late_behind_late: valid frame of track %0d ended at sample %0d, planned %0d",
                           track, taken_at, set_at));

    // The first visit must have moved next on by one interval
    start = state.next + 32'd2048;
    reg_write(ADDR_TRACK_CMD, CMD_READ);
    read_at = stream_time() - chip_lag;
    staging = {7'h1E, 7'h1F};
    read_list(staging, words);
    say($sformatf("late_behind_late: tracks %0d and %0d, b valid at S = %0d, read at S + %0d gives next = S + %0d",
                  late_track, track, set_at, read_at - set_at, $signed(words[1] - 32'(set_at))));
    if (words[1] != start || words[0] != state.last)
      note_error($sformatf("late_behind_late: track %0d behind late track %0d reads last/next %08h/%08h, expected %08h/%08h (next = S + 600)",
                           track, late_track, words[0], words[1], state.last, start));

    // Its burst must start at S + 600
    expected = {};
    record = predict_burst(track, start, state, 1'b0, 16'd0, 32'd0);
    queue_expected(record);
    wait_sample(int'(start) + chip_lag + 64 + 150);
    track_command(track, CMD_CLEAR);
    track_command(late_track, CMD_CLEAR);

    // Track a counts once a scan of 256 to 270 cycles, and b once
    fewest = (clk_cycles - late_from) / 270 - 1;
    read_missed(missed);
    most = (clk_cycles - late_from) / 256 + 2;
    if (missed < fewest || missed > most)
      note_error($sformatf("late_behind_late: MISSED %0d with track %0d late throughout, expected %0d to %0d",
                           missed, late_track, fewest, most));
    say($sformatf("late_behind_late: MISSED %0d, %0d to %0d allowed", missed, fewest, most));
    drain_and_check($sformatf("late_behind_late tracks %0d and %0d", late_track, track));

    // Written back as usual
    track_command(track, CMD_READ);
    read_list(staging, words);
    if (words[0] != start + 32'd64 || words[1] != start + 32'd2048)
      note_error($sformatf("late_behind_late: track %0d written back with last/next %08h/%08h, expected %08h/%08h",
                           track, words[0], words[1], start + 32'd64, start + 32'd2048));
    expect_idle_lanes($sformatf("late_behind_late tracks %0d and %0d", late_track, track));
  endtask

  task automatic run_late_behind_late();
    int late_tracks[$];
    start_chip();
    stream_kind = STREAM_ZERO;
    set_config(64, 0, 0, 0, 48'd0, 0, 32'd0);
    reg_write(ADDR_CTRL, 32'h2);

    // Pairs at both ends of the table and between
    late_tracks = {0, 37, 90, 127, 164, 219, 254};
    late_tracks.push_back(rand_range(1, 253));
    foreach (late_tracks[i])
      late_behind_late_trial(late_tracks[i]);
    say($sformatf("late_behind_late: %0d pairs tried", late_tracks.size()));
  endtask

  // Sample FIFO overflow while clk is held, and the overrange count
  task automatic run_overflow();
    bit [31:0] value;
    bit [6:0]  addrs[$];
    bit [31:0] values[$];
    int        dropped;
    int        overrange;
    start_chip();
    quiet = 1'b1;
    pick_dc_level();
    stream_kind = STREAM_DC;
    reg_write(ADDR_IRQ_ENABLE, 32'h4);

    // Count overrange samples in a known window
    overrange = rand_range(1, 60);
    ovf_from = stream_time() + 100;
    ovf_to = ovf_from + overrange;
    say($sformatf("overflow: %0d samples with samp_ovf set", overrange));
    wait_sample(ovf_to + 20);
    reg_read(ADDR_SAMPLE_ERR, value);
    if (value !== {16'(overrange), 16'd0})
      note_error($sformatf("SAMPLE_ERR %08h after %0d overrange samples, expected %04h0000", value,
                           overrange, overrange));
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS[2] before any dropped sample");

    // Hold clk for 400 ns while samples keep arriving
    say("overflow: clk held for 400 ns");
    if ($realtime < spi_ready_at)
      #(spi_ready_at - $realtime);
    clk_hold = 1'b1;
    wait (clk_stopped);
    monitor_on = 1'b0;
    #400.0;
    clk_hold = 1'b0;
    @(posedge clk);
    monitor_on = 1'b1;
    status_settle = $realtime + 40 * clk_period;
    addrs = {ADDR_SAMPLE_ERR, ADDR_IRQ_STATUS};
    read_list(addrs, values);
    dropped = int'(values[0][15:0]);
    say($sformatf("overflow: %0d samples dropped", dropped));
    if (dropped < 16 || dropped > 32 || values[0][31:16] !== 16'(overrange))
      note_error($sformatf("SAMPLE_ERR %08h after clk was held for 32 samples", values[0]));
    if (values[1][2] !== 1'b1)
      note_error("IRQ_STATUS[2] not set after dropped samples");
    if (irq !== 1'b1)
      note_error("irq low with IRQ_STATUS[2] and IRQ_ENABLE[2] set");

    // Clear the flag; the counts stay
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    wait_samples(400);
    expect_reg(ADDR_SAMPLE_ERR, {16'(overrange), 16'(dropped)}, '1, "SAMPLE_ERR after the clock ran again");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS[2] after its clear");
    spi_frame(1'b1, ADDR_ID, '0);
    if (irq !== 1'b0)
      note_error("irq high after IRQ_STATUS[2] was cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    quiet = 1'b0;
    dc_burst_check("overflow, constant burst after dropped samples");
  endtask

  // Main
  // A run may play a second test after its first (+then=pull_in after overflow,
  // +then=late_behind_late after in_flight), so that the bench keeps to twelve runs.
  string then_name = "";
  bit run_go   = 1'b0;
  bit run_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("first_frame_ns=%f", host_wait));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("then=%s", then_name));
    verbose = $test$plusargs("verbose");
    rng_state = {mix32(32'(seed)), mix32(32'(seed) ^ 32'h5555_AAAA)} | 64'd1;
    samp_phase = 0.5 + 0.01 * (rand32() % 1100);
    pattern_seed = rand32();
    foreach (shadow[i])
      shadow[i] = '0;
    say($sformatf("test=%s seed=%0d clk period %0.3f ns, samp_clk phase %0.2f ns", test_name,
                  seed, clk_period, samp_phase));
    fork
      run_core_clock();
      run_sample_clock();
      run_stream();
      run_spi_host();
      run_drainer();
      run_finisher();
      watchdog();
    join_none
    if (!(test_name inside {"workload", "basic", "contention", "fifo_full", "reassign", "reset_chip",
                            "reset_spi", "reset_sample", "reset_min", "load_bound", "in_flight",
                            "late_behind_late", "overflow", "pull_in", "gaps", "wrap"}))
      fail($sformatf("unknown test '%s'", test_name));
    run_go = 1'b1;
    wait (run_done);
    finish_run();
  end

  // One process for each run keeps the generated code of each run apart.

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name inside {"basic", "contention", "fifo_full", "reassign"}) begin
      run_case_test(test_name);
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_chip") begin
      run_reset_chip();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_spi") begin
      run_reset_spi();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_sample") begin
      run_reset_sample();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_min") begin
      run_reset_min();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "load_bound") begin
      run_load_bound();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "in_flight") begin
      run_in_flight();
      if (then_name == "late_behind_late")
        run_late_behind_late();
      else if (then_name != "")
        fail($sformatf("unknown second test '%s'", then_name));
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "late_behind_late") begin
      run_late_behind_late();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "overflow") begin
      run_overflow();
      if (then_name == "pull_in")
        run_pull_in();
      else if (then_name != "")
        fail($sformatf("unknown second test '%s'", then_name));
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "pull_in") begin
      run_pull_in();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "gaps") begin
      run_gaps();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "wrap") begin
      run_wrap();
      run_done = 1'b1;
    end
  end

endmodule
