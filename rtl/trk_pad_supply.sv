// Supply pad

module trk_pad_supply #(
  parameter bit IO     = 1'b0,
  parameter bit GROUND = 1'b0
);

  if (!IO && !GROUND) begin : gen_vdd
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (!IO && GROUND) begin : gen_vss
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (IO && !GROUND) begin : gen_iovdd
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else begin : gen_iovss
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
