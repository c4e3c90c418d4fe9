// Sample capture

module trk_sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  samp_i,
  input  logic [5:0]  samp_q,
  input  logic        samp_ovf,
  output logic        sample_valid,
  output logic [5:0]  sample_i,
  output logic [5:0]  sample_q,
  output logic [15:0] overrange_gray
);

  logic        captured_ovf;
  logic [15:0] overrange_count;
  logic [15:0] overrange_next;

  // Capture at the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      captured_ovf <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
      sample_i <= samp_i;
      sample_q <= samp_q;
      captured_ovf <= samp_ovf;
    end
  end

  // Count overrange samples
  always_comb begin
    overrange_next = overrange_count;
    if (sample_valid && captured_ovf && overrange_count != 16'hffff) begin
      overrange_next = overrange_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrange_count <= '0;
      overrange_gray <= '0;
    end else begin
      overrange_count <= overrange_next;
      overrange_gray <= overrange_next ^ (overrange_next >> 1);
    end
  end

endmodule
