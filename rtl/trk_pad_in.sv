// Input pad

module trk_pad_in (
  input  logic pad,
  output logic core
);

  // Keep the pad even where the core leaves its signal unused
  (* keep *) sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
