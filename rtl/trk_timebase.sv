// Sample time and 1PPS

module trk_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pop,
  input  logic        pps,
  output logic [31:0] now,
  output logic        pps_seen,
  output logic [15:0] pps_count,
  output logic [31:0] pps_time
);

  logic       pps_synced;
  logic       pps_previous;
  logic [1:0] pps_settle;
  logic       pps_edge;

  // Count broadcast samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else if (pop) begin
      now <= now + 32'd1;
    end
  end

  // Detect 1PPS rising edges
  trk_sync u_sync_pps (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_synced)
  );

  // Ignore a pulse that is already high when the reset ends, so that only edges after it count.
  assign pps_edge = pps_synced && !pps_previous && pps_settle == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_settle <= '0;
    end else if (pps_settle != 2'd3) begin
      pps_settle <= pps_settle + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_previous <= 1'b0;
      pps_seen <= 1'b0;
      pps_count <= '0;
      pps_time <= '0;
    end else begin
      pps_previous <= pps_synced;
      if (pps_edge) begin
        pps_seen <= 1'b1;
        pps_count <= pps_count + 16'd1;
        pps_time <= now;
      end
    end
  end

endmodule
