// Chip scan flush bench
`timescale 1ns / 1ps

module elbe_trk_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  scan_flusher u_flusher (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Keep the sample and SPI clocks still, and hold the chip reset and the SPI
  // reset (chip select high) asserted. Every register must then shift on clk,
  // through the clock muxes and past its reset, because scan_mode is high.
  elbe_trk dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .pps       (1'b0),
    .samp_clk  (1'b0),
    .samp_i    (6'd0),
    .samp_q    (6'd0),
    .samp_ovf  (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (),
    .irq       (),
    .status    (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
