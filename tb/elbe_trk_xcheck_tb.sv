// Elbe-TRK four-state reset check

`timescale 1ns / 1ps

module elbe_trk_xcheck_tb;

  localparam real CLK_PERIOD = 7.518;
  localparam real SPI_HALF   = 25.0;

  // Chip pins
  logic       clk       = 1'b0;
  logic       samp_clk  = 1'b0;
  logic [5:0] samp_i    = '0;
  logic [5:0] samp_q    = '0;
  logic       samp_ovf  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       pps       = 1'b0;
  logic       spi_sclk  = 1'b0;
  logic       spi_cs_n  = 1'b0;
  logic       spi_mosi  = 1'b0;
  logic       scan_en   = 1'b0;
  logic       scan_mode = 1'b0;
  logic [3:0] scan_in   = '0;
  wire        spi_miso;
  wire        irq;
  wire  [1:0] status;
  wire  [3:0] scan_out;

  elbe_trk dut (
    .samp_clk  (samp_clk),
    .samp_i    (samp_i),
    .samp_q    (samp_q),
    .samp_ovf  (samp_ovf),
    .clk       (clk),
    .rst_n     (rst_n),
    .pps       (pps),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .status    (status),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #6.25 samp_clk = ~samp_clk;
  end

  // Control outputs, pins and lane handshakes, judged once reset has acted
  bit checking = 1'b0;
  int x_count  = 0;
  int samples  = 0;

  always @(posedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({irq, status, scan_out, spi_miso, dut.clk_en, dut.load_valid, dut.res_ready})) begin
        x_count++;
        if (x_count <= 10)
          $display("[%0d ns] unknown control output: irq %b status %b scan_out %b spi_miso %b clk_en %b load_valid %b res_ready %b",
                   $time, irq, status, scan_out, spi_miso, dut.clk_en, dut.load_valid, dut.res_ready);
      end
      if (dut.load_valid !== '0) begin
        x_count++;
        if (x_count <= 10)
          $display("[%0d ns] load_valid %b with no valid track", $time, dut.load_valid);
      end
    end
  end

  // One SPI write, mode 0
  task automatic spi_write(bit [6:0] addr, bit [31:0] data);
    bit [39:0] frame;
    frame = {1'b0, addr, data};
    spi_cs_n = 1'b0;
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #20.0;
    spi_cs_n = 1'b1;
    #400.0;
  endtask

  initial begin
    // Reset with every register and SRAM word unknown
    $display("[%0d ns] xcheck: chip reset from an unknown state", $time);
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #200.0;
    rst_n = 1'b1;
    repeat (8)
      @(posedge clk);
    checking = 1'b1;
    #2000.0;

    // Scan the uninitialized track table with the scheduler on
    $display("[%0d ns] xcheck: scheduler enabled over the unknown track table", $time);
    spi_write(7'h01, 32'h2);
    #20000.0;

    // Sample-path reset holds every lane clock enable
    $display("[%0d ns] xcheck: sample-path reset set and released", $time);
    spi_write(7'h01, 32'h3);
    spi_write(7'h01, 32'h2);
    #5000.0;

    $display("[%0d ns] xcheck: %0d clock cycles checked, %0d with an unknown or wrong control output",
             $time, samples, x_count);
    if (x_count > 0)
      $fatal(1, "XCHECK FAIL");
    $display("XCHECK PASS");
    $finish;
  end

endmodule
