// SPI slave

module trk_spi (
  input  logic        spi_clk,
  input  logic        scan_en,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_mode,

  input  logic        clk,
  input  logic        rst_n,
  input  logic [38:0] response,
  output logic        frame_valid,
  output logic        frame_read,
  output logic [6:0]  frame_address,
  output logic [31:0] frame_data
);

  logic        select_rst_n;
  logic [5:0]  bit_count;
  logic [38:0] shift;
  logic [38:0] response_reversed;
  logic [63:0] launch_bits;
  logic [39:0] frame;
  logic        frame_toggle;
  logic        toggle_synced;
  logic        toggle_previous;
  logic [2:0]  release_stages;

  // Reset the shifter while the host is deselected. Scan mode overrides this because testers leave spi_cs_n high during shift.
  assign select_rst_n = !spi_cs_n || scan_mode;

  // Shift in MOSI
  always_ff @(posedge spi_clk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else begin
      if (bit_count != 6'd40) begin
        bit_count <= bit_count + 6'd1;
      end
      shift <= {shift[37:0], spi_mosi};
    end
  end

  // Launch MISO on rising edges
  assign response_reversed = {<<{response}};
  assign launch_bits = {25'd0, response_reversed};

  always_ff @(posedge spi_clk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= launch_bits[bit_count];
    end
  end

  // Keep the frame on chip reset alone. The core may take it after spi_cs_n has already risen.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      frame_toggle <= 1'b0;
    end else if (bit_count == 6'd39) begin
      frame <= {shift, spi_mosi};
      frame_toggle <= !frame_toggle;
    end
  end

  // Hand the frame to the core
  trk_sync u_sync_toggle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_toggle),
    .q     (toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
    end else begin
      toggle_previous <= toggle_synced;
    end
  end

  // Take no frame until the third clock edge after the reset. A frame toggle that
  // saw neither a reset edge nor an SCLK edge would otherwise read as a frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= '0;
    end else begin
      release_stages <= {release_stages[1:0], 1'b1};
    end
  end

  assign frame_valid = release_stages[2] && toggle_synced != toggle_previous;
  assign frame_read = frame[39];
  assign frame_address = frame[38:32];
  assign frame_data = frame[31:0];

endmodule
