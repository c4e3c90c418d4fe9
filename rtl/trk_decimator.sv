// Boxcar decimator

module trk_decimator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [1:0] decim,
  input  logic       mixed_valid,
  input  logic [7:0] mixed_i,
  input  logic [7:0] mixed_q,
  input  logic       group_last,
  input  logic       data,
  input  logic       symbol_last,
  output logic       decimated_valid,
  output logic [7:0] decimated_i,
  output logic [7:0] decimated_q,
  output logic       decimated_data,
  output logic       decimated_symbol_last
);

  logic signed [12:0] accumulator_i;
  logic signed [12:0] accumulator_q;
  logic signed [12:0] sum_i;
  logic signed [12:0] sum_q;
  logic signed [12:0] shifted_i;
  logic signed [12:0] shifted_q;

  assign sum_i = accumulator_i + $signed(mixed_i);
  assign sum_q = accumulator_q + $signed(mixed_q);

  // Divide by D = 2^(3 + DECIM)
  assign shifted_i = sum_i >>> (3 + decim);
  assign shifted_q = sum_q >>> (3 + decim);

  // Accumulate a group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (clear) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (mixed_valid) begin
      accumulator_i <= group_last ? 13'sd0 : sum_i;
      accumulator_q <= group_last ? 13'sd0 : sum_q;
    end
  end

  // Emit a decimated sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated_valid <= 1'b0;
      decimated_i <= '0;
      decimated_q <= '0;
      decimated_data <= 1'b0;
      decimated_symbol_last <= 1'b0;
    end else begin
      decimated_valid <= mixed_valid & group_last;
      decimated_i <= shifted_i[7:0];
      decimated_q <= shifted_q[7:0];
      decimated_data <= data;
      decimated_symbol_last <= symbol_last;
    end
  end

endmodule
