// Pilot and symbol dumps

module trk_pilot_dump (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  dump,
  input  logic        mixed_valid,
  input  logic [7:0]  mixed_i,
  input  logic [7:0]  mixed_q,
  input  logic        pilot,
  input  logic        pilot_last,
  input  logic        decimated_valid,
  input  logic [7:0]  decimated_i,
  input  logic [7:0]  decimated_q,
  input  logic        decimated_data,
  input  logic        decimated_symbol_last,
  output logic        dump_load,
  output logic [15:0] dump_i,
  output logic [15:0] dump_q,
  output logic        dump_mode,
  output logic        dump_first
);

  logic signed [19:0] accumulator_i;
  logic signed [19:0] accumulator_q;
  logic signed [7:0]  addend_i;
  logic signed [7:0]  addend_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic signed [19:0] pilot_value_i;
  logic signed [19:0] pilot_value_q;
  logic               pilot_add;
  logic               symbol_add;
  logic               pilot_load;
  logic               symbol_load;
  logic               pilot_seen;
  logic               symbol_seen;

  // Share one accumulator between the pilot and the data symbols
  //
  // Pilot samples and data decimated samples never overlap, because PILOT_LEN is a
  // multiple of both M and 4D.
  assign pilot_add = mixed_valid & pilot;
  assign symbol_add = decimated_valid & decimated_data;
  assign addend_i = pilot ? $signed(mixed_i) : $signed(decimated_i);
  assign addend_q = pilot ? $signed(mixed_q) : $signed(decimated_q);
  assign sum_i = accumulator_i + addend_i;
  assign sum_q = accumulator_q + addend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (clear || pilot_load || symbol_load) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (pilot_add || symbol_add) begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // Scale the pilot dump by 2^-DUMP
  assign pilot_value_i = sum_i >>> dump;
  assign pilot_value_q = sum_q >>> dump;
  assign pilot_load = mixed_valid & pilot_last;
  assign symbol_load = decimated_valid & decimated_symbol_last;

  // Hold the dump for the FLL
  assign dump_load = pilot_load | symbol_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_i <= '0;
      dump_q <= '0;
      dump_mode <= 1'b0;
      dump_first <= 1'b0;
      pilot_seen <= 1'b0;
      symbol_seen <= 1'b0;
    end else if (clear) begin
      pilot_seen <= 1'b0;
      symbol_seen <= 1'b0;
    end else if (pilot_load) begin
      dump_i <= pilot_value_i[15:0];
      dump_q <= pilot_value_q[15:0];
      dump_mode <= 1'b0;
      dump_first <= ~pilot_seen;
      pilot_seen <= 1'b1;
    end else if (symbol_load) begin
      dump_i <= sum_i[15:0];
      dump_q <= sum_q[15:0];
      dump_mode <= 1'b1;
      dump_first <= ~symbol_seen;
      symbol_seen <= 1'b1;
    end
  end

endmodule
