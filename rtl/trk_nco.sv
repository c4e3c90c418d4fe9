// Carrier NCO

module trk_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [59:0] load_freq,
  input  logic [23:0] load_rate,
  input  logic [15:0] load_phase,
  input  logic        step,
  input  logic        correction_due,
  input  logic        correction_valid,
  input  logic [39:0] correction_freq,
  input  logic [23:0] correction_rate,
  output logic [7:0]  cosine,
  output logic [7:0]  sine,
  output logic [59:0] frequency,
  output logic [31:0] phase
);

  logic [31:0] phase_accumulator;
  logic [59:0] frequency_accumulator;
  logic [23:0] rate;
  logic        captured_valid;
  logic [39:0] captured_freq;
  logic [23:0] captured_rate;
  logic [40:0] corrected_step;
  logic [23:0] corrected_rate;
  logic        correction_pending;
  logic [59:0] frequency_addend;
  logic [59:0] frequency_next;
  logic [40:0] step_sum;
  logic [24:0] rate_sum;
  logic [23:0] rate_saturated;

  // Look up COS[k] for k = 0 to 64
  function automatic logic [7:0] quarter_cosine(input logic [6:0] index);
    case (index)
      7'd0: quarter_cosine = 8'd127;
      7'd1: quarter_cosine = 8'd127;
      7'd2: quarter_cosine = 8'd127;
      7'd3: quarter_cosine = 8'd127;
      7'd4: quarter_cosine = 8'd126;
      7'd5: quarter_cosine = 8'd126;
      7'd6: quarter_cosine = 8'd126;
      7'd7: quarter_cosine = 8'd125;
      7'd8: quarter_cosine = 8'd125;
      7'd9: quarter_cosine = 8'd124;
      7'd10: quarter_cosine = 8'd123;
      7'd11: quarter_cosine = 8'd122;
      7'd12: quarter_cosine = 8'd122;
      7'd13: quarter_cosine = 8'd121;
      7'd14: quarter_cosine = 8'd120;
      7'd15: quarter_cosine = 8'd118;
      7'd16: quarter_cosine = 8'd117;
      7'd17: quarter_cosine = 8'd116;
      7'd18: quarter_cosine = 8'd115;
      7'd19: quarter_cosine = 8'd113;
      7'd20: quarter_cosine = 8'd112;
      7'd21: quarter_cosine = 8'd111;
      7'd22: quarter_cosine = 8'd109;
      7'd23: quarter_cosine = 8'd107;
      7'd24: quarter_cosine = 8'd106;
      7'd25: quarter_cosine = 8'd104;
      7'd26: quarter_cosine = 8'd102;
      7'd27: quarter_cosine = 8'd100;
      7'd28: quarter_cosine = 8'd98;
      7'd29: quarter_cosine = 8'd96;
      7'd30: quarter_cosine = 8'd94;
      7'd31: quarter_cosine = 8'd92;
      7'd32: quarter_cosine = 8'd90;
      7'd33: quarter_cosine = 8'd88;
      7'd34: quarter_cosine = 8'd85;
      7'd35: quarter_cosine = 8'd83;
      7'd36: quarter_cosine = 8'd81;
      7'd37: quarter_cosine = 8'd78;
      7'd38: quarter_cosine = 8'd76;
      7'd39: quarter_cosine = 8'd73;
      7'd40: quarter_cosine = 8'd71;
      7'd41: quarter_cosine = 8'd68;
      7'd42: quarter_cosine = 8'd65;
      7'd43: quarter_cosine = 8'd63;
      7'd44: quarter_cosine = 8'd60;
      7'd45: quarter_cosine = 8'd57;
      7'd46: quarter_cosine = 8'd54;
      7'd47: quarter_cosine = 8'd51;
      7'd48: quarter_cosine = 8'd49;
      7'd49: quarter_cosine = 8'd46;
      7'd50: quarter_cosine = 8'd43;
      7'd51: quarter_cosine = 8'd40;
      7'd52: quarter_cosine = 8'd37;
      7'd53: quarter_cosine = 8'd34;
      7'd54: quarter_cosine = 8'd31;
      7'd55: quarter_cosine = 8'd28;
      7'd56: quarter_cosine = 8'd25;
      7'd57: quarter_cosine = 8'd22;
      7'd58: quarter_cosine = 8'd19;
      7'd59: quarter_cosine = 8'd16;
      7'd60: quarter_cosine = 8'd12;
      7'd61: quarter_cosine = 8'd9;
      7'd62: quarter_cosine = 8'd6;
      7'd63: quarter_cosine = 8'd3;
      default: quarter_cosine = 8'd0;
    endcase
  endfunction

  // Extend to the full turn by symmetry
  function automatic logic [7:0] table_cosine(input logic [7:0] k);
    logic [6:0] index;
    logic [7:0] magnitude;
    index = k[6] ? 7'd64 - {1'b0, k[5:0]} : {1'b0, k[5:0]};
    magnitude = quarter_cosine(index);
    table_cosine = (k[7] ^ k[6]) ? 8'd0 - magnitude : magnitude;
  endfunction

  // Precompute the correction sums
  //
  // R changes only where a correction is applied, so its sum with dF can be formed
  // when the answer arrives, and the frequency add keeps two operands.
  assign step_sum = {{17{rate[23]}}, rate} + {captured_freq[39], captured_freq};
  assign rate_sum = {rate[23], rate} + {captured_rate[23], captured_rate};
  assign rate_saturated = (rate_sum[24] == rate_sum[23]) ? rate_sum[23:0] : {rate_sum[24], {23{~rate_sum[24]}}};

  // Capture and hold the FLL answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      captured_freq <= '0;
      captured_rate <= '0;
    end else begin
      captured_valid <= correction_valid;
      captured_freq <= correction_freq;
      captured_rate <= correction_rate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_pending <= 1'b0;
      corrected_step <= '0;
      corrected_rate <= '0;
    end else if (load) begin
      correction_pending <= 1'b0;
    end else if (captured_valid) begin
      correction_pending <= 1'b1;
      corrected_step <= step_sum;
      corrected_rate <= rate_saturated;
    end else if (step && correction_due) begin
      correction_pending <= 1'b0;
    end
  end

  // Step the accumulators
  assign frequency_addend = correction_due ? {{19{corrected_step[40]}}, corrected_step} : {{36{rate[23]}}, rate};
  assign frequency_next = frequency_accumulator + frequency_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_accumulator <= '0;
      frequency_accumulator <= '0;
      rate <= '0;
    end else if (load) begin
      phase_accumulator <= {load_phase, 16'd0};
      frequency_accumulator <= load_freq;
      rate <= load_rate;
    end else if (step) begin
      phase_accumulator <= phase_accumulator + frequency_accumulator[59:28];
      frequency_accumulator <= frequency_next;
      if (correction_due) begin
        rate <= corrected_rate;
      end
    end
  end

  // Look up the mixer coefficients
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= table_cosine(phase_accumulator[31:24]);
      sine <= table_cosine(phase_accumulator[31:24] - 8'd64);
    end
  end

  assign frequency = frequency_accumulator;
  assign phase = phase_accumulator;

  // Check the answer timing
  always @(posedge clk) begin
    if (rst_n) begin
      correction_in_time: assert (!(step && correction_due && !correction_pending))
        else $error("FLL correction missing at the end of its dump");
      correction_not_overwritten: assert (!(captured_valid && correction_pending))
        else $error("FLL correction arrived while another was pending");
    end
  end

endmodule
