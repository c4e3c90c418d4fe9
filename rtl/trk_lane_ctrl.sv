// Lane control

module trk_lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_valid,
  input  logic [15:0] load_start,
  input  logic [15:0] load_burst_len,
  input  logic [15:0] load_pilot_len,
  input  logic [1:0]  load_decim,
  input  logic [2:0]  load_dump,
  input  logic        sample_valid,
  input  logic [15:0] sample_time,
  input  logic        dump_load,
  input  logic        fll_ack,
  input  logic        fll_corr_valid,
  input  logic        datapath_busy,
  input  logic        res_ready,
  output logic        start,
  output logic        sample_accept,
  output logic        correction_due,
  output logic [1:0]  decim,
  output logic [2:0]  dump,
  output logic        group_last,
  output logic        pilot,
  output logic        pilot_last,
  output logic        data,
  output logic        symbol_last,
  output logic        fll_req,
  output logic        res_valid,
  output logic        busy
);

  typedef enum logic [2:0] {
    Idle,
    Waiting,
    Running,
    Draining,
    Presenting
  } state_t;

  typedef struct packed {
    logic group_last;
    logic pilot;
    logic pilot_last;
    logic symbol_last;
    logic dump_last;
    logic burst_last;
  } tags_t;

  typedef struct packed {
    logic group_last;
    logic pilot;
    logic pilot_last;
    logic symbol_last;
  } stage_tags_t;

  state_t      state;
  logic        input_valid;
  logic        input_match;
  logic [15:0] start_time;
  logic [15:0] last_index;
  logic [15:0] pilot_length;
  logic        empty;
  logic [15:0] index;
  tags_t       tags;
  tags_t       start_tags;
  tags_t       next_tags;
  stage_tags_t held_tags;
  stage_tags_t mixed_tags;
  logic        dump_seen;
  logic        dump_seen_next;
  logic [1:0]  outstanding;
  logic        burst_begins;
  logic        burst_ends;
  logic        drained;

  // Mark the group, symbol, dump and burst ends of one sample
  function automatic tags_t tags_of(
    input logic [15:0] sample,
    input logic [15:0] last,
    input logic [15:0] pilot_samples,
    input logic [1:0]  decim_code,
    input logic [2:0]  dump_code
  );
    logic [15:0] group_mask;
    logic [15:0] symbol_mask;
    logic [15:0] dump_mask;
    logic        in_pilot;
    logic        group_end;
    logic        symbol_end;
    logic        dump_end;
    group_mask = (16'd8 << decim_code) - 16'd1;
    symbol_mask = (16'd32 << decim_code) - 16'd1;
    dump_mask = (16'd64 << dump_code) - 16'd1;
    in_pilot = sample < pilot_samples;
    group_end = &(sample | ~group_mask);
    symbol_end = &(sample | ~symbol_mask);
    dump_end = &(sample | ~dump_mask);
    tags_of.group_last = group_end;
    tags_of.pilot = in_pilot;
    tags_of.pilot_last = in_pilot & dump_end;
    tags_of.symbol_last = ~in_pilot & symbol_end;
    tags_of.dump_last = in_pilot ? dump_end : symbol_end;
    tags_of.burst_last = (sample == last);
  endfunction

  // Capture the broadcast handshake
  //
  // A sample broadcast in the load cycle was compared with the old start time,
  // so it is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_match <= 1'b0;
    end else begin
      input_valid <= sample_valid & ~load_valid;
      input_match <= (sample_time == start_time);
    end
  end

  // Take the load
  assign start = load_valid && (state == Idle);
  assign start_tags = tags_of(16'd0, load_burst_len - 16'd1, load_pilot_len, load_decim, load_dump);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_time <= '0;
      last_index <= '0;
      pilot_length <= '0;
      empty <= 1'b0;
      decim <= '0;
      dump <= '0;
    end else if (start) begin
      start_time <= load_start;
      last_index <= load_burst_len - 16'd1;
      pilot_length <= load_pilot_len;
      empty <= (load_burst_len == 16'd0);
      decim <= load_decim;
      dump <= load_dump;
    end
  end

  // Accept burst samples
  assign burst_begins = (state == Waiting) && input_valid && input_match;
  assign sample_accept = input_valid && ((state == Running) || ((state == Waiting) && input_match && !empty));
  assign burst_ends = sample_accept && tags.burst_last;

  // Tag the next sample
  assign next_tags = tags_of(index + 16'd1, last_index, pilot_length, decim, dump);
  assign dump_seen_next = dump_seen | tags.dump_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      tags <= '0;
      dump_seen <= 1'b0;
      correction_due <= 1'b0;
    end else if (start) begin
      index <= '0;
      tags <= start_tags;
      dump_seen <= 1'b0;
      correction_due <= 1'b0;
    end else if (sample_accept) begin
      index <= index + 16'd1;
      tags <= next_tags;
      dump_seen <= dump_seen_next;
      correction_due <= next_tags.dump_last & dump_seen_next;
    end
  end

  // Delay the tags to the mixer output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tags <= '0;
      mixed_tags <= '0;
    end else begin
      held_tags <= {tags.group_last, tags.pilot, tags.pilot_last, tags.symbol_last};
      mixed_tags <= held_tags;
    end
  end

  assign group_last = mixed_tags.group_last;
  assign pilot = mixed_tags.pilot;
  assign pilot_last = mixed_tags.pilot_last;
  assign data = ~mixed_tags.pilot;
  assign symbol_last = mixed_tags.symbol_last;

  // Request the FLL and count its answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fll_req <= 1'b0;
      outstanding <= '0;
    end else begin
      if (dump_load) begin
        fll_req <= 1'b1;
      end else if (fll_ack) begin
        fll_req <= 1'b0;
      end
      outstanding <= outstanding + {1'b0, fll_req & fll_ack} - {1'b0, fll_corr_valid};
    end
  end

  // Sequence the burst
  assign drained = !datapath_busy && !fll_req && (outstanding == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (start) begin
            state <= Waiting;
          end
        end
        Waiting: begin
          if (burst_begins) begin
            state <= (empty || tags.burst_last) ? Draining : Running;
          end
        end
        Running: begin
          if (burst_ends) begin
            state <= Draining;
          end
        end
        Draining: begin
          if (drained) begin
            state <= Presenting;
          end
        end
        default: begin
          if (res_ready) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  assign res_valid = (state == Presenting);
  assign busy = (state != Idle);

  // Check the load and FLL handshakes
  always @(posedge clk) begin
    if (rst_n) begin
      load_when_idle: assert (!(load_valid && state != Idle))
        else $error("load while the lane is busy");
      // The dump registers are rewritten at the same edge that raises the request.
      dump_after_ack: assert (!(dump_load && fll_req && !fll_ack))
        else $error("new dump while the last request is unacknowledged");
      answer_expected: assert (!(fll_corr_valid && outstanding == 2'd0 && !(fll_req && fll_ack)))
        else $error("FLL correction without an open dump");
    end
  end

endmodule
