// Output pad

module trk_pad_out (
  input  logic core,
  output wire  pad
);

  // Keep the pad even where the core drives a constant
  (* keep *) sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
