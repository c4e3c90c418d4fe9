// Reset synchronizer

module trk_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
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

  // Take both edges of the reset through the chain, or assert it at once
  if (SYNC_ASSERT) begin : gen_sync_assert
    always_ff @(posedge clk) begin
      stage_1 <= clear_n;
      stage_2 <= stage_1;
    end
  end else begin : gen_async_assert
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage_1 <= 1'b0;
        stage_2 <= 1'b0;
      end else begin
        stage_1 <= 1'b1;
        stage_2 <= stage_1;
      end
    end
  end

  assign rst_sync_n = stage_2 | scan_mode;

endmodule
