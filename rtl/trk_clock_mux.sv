// Clock mux

module trk_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Instantiate the kit cell so that synthesis neither restructures nor removes it.
  sg13g2_mux2_1 u_cell (
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
