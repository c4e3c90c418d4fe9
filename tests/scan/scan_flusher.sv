// Scan chain flush
`timescale 1ns / 1ps

module scan_flusher #(
  parameter int CHAINS = 4,
  parameter int WINDOW = 256
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 1 << 15;

  real period_ns = 40.0;
  int  flops = 0;
  int  cycles;
  int  errors = 0;

  // Shifted pattern and sampled outputs, one row a chain
  logic sent     [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];

  // Step a 32-bit xorshift pattern
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Find the delay at which the output repeats the input, true or inverted,
  // over every cycle from that delay to the end
  task automatic measure(input int chain, output int length, output bit inverted);
    length = -1;
    inverted = 0;
    for (int delay = 0; delay <= cycles - WINDOW && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        bit match = 1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = received[chain][cycle] === (sent[chain][cycle - delay] ^ polarity[0]);
        end
        if (match) begin
          length = delay;
          inverted = polarity[0];
        end
      end
    end
  endtask

  initial begin
    logic [31:0] state [CHAINS];
    int total;

    clk = 0;
    scan_in = '0;
    total = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $fatal(1, "SCAN FAIL: no +flops=N given");
    end

    // Allow every flop in one chain, plus the window that proves the length
    cycles = flops + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL: %0d flops exceed the bench's %0d cycles", flops, MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end
    $display("scan flush: %0d chains, %0d scan flops, %0d shift cycles at %0.1f ns", CHAINS, flops, cycles, period_ns);

    // Drive each bit half a period before its edge and sample the outputs
    // just after, so that a chain of length L shows bit c at cycle c + L
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(period_ns / 2);
      clk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      #(period_ns / 2 - 1);
      clk = 1;
      if (cycle % 1000 == 999) begin
        $display("scan flush: %0d cycles shifted", cycle + 1);
      end
    end
    #(period_ns / 2);
    clk = 0;

    // Measure and judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      measure(chain, length, inverted);
      if (length < 0) begin
        int unknown;
        unknown = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
          unknown += $isunknown(received[chain][cycle]);
        end
        $error("SCAN FAIL: chain %0d repeats its input at no length up to %0d (%0d of %0d samples unknown)",
               chain, cycles - WINDOW, unknown, cycles);
        errors++;
      end else begin
        $display("scan chain %0d: length %0d%s", chain, length, inverted ? ", inverted" : "");
        total += length;
      end
    end

    // Check that the chains hold every scan flop
    if (errors == 0 && total != flops) begin
      $error("SCAN FAIL: the chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
