// Complex mixer

module trk_mixer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] sample_i,
  input  logic [5:0] sample_q,
  input  logic       sample_accept,
  input  logic [7:0] cosine,
  input  logic [7:0] sine,
  output logic       mixed_valid,
  output logic [7:0] mixed_i,
  output logic [7:0] mixed_q,
  output logic       busy
);

  logic signed [5:0]  input_i;
  logic signed [5:0]  input_q;
  logic signed [5:0]  held_i;
  logic signed [5:0]  held_q;
  logic               held_valid;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;

  // Capture the broadcast sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_i <= '0;
      input_q <= '0;
    end else begin
      input_i <= sample_i;
      input_q <= sample_q;
    end
  end

  // Align with the table output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
      held_q <= '0;
      held_valid <= 1'b0;
    end else begin
      held_i <= input_i;
      held_q <= input_q;
      held_valid <= sample_accept;
    end
  end

  // Derotate and round
  assign sum_i = held_i * $signed(cosine) + held_q * $signed(sine) + 15'sd64;
  assign sum_q = held_q * $signed(cosine) - held_i * $signed(sine) + 15'sd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
      mixed_valid <= 1'b0;
    end else begin
      mixed_i <= sum_i[14:7];
      mixed_q <= sum_q[14:7];
      mixed_valid <= held_valid;
    end
  end

  assign busy = held_valid | mixed_valid;

endmodule
