// Reset synchronizer

module trk_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic stage_1;
  logic stage_2;

  // Hold the chain out of reset in scan mode so that it shifts like any other flop.
  assign clear_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign rst_sync_n = stage_2 | scan_mode;

endmodule
