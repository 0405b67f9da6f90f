// Input pad cell.
module rsd_pad_in (
  inout  wire pad,
  output wire core
);

  // Supply pins are joined to the pad ring by the layout.
  sg13g2_IOPadIn u_pad (
    .pad (pad),
    .p2c (core)
  );

endmodule
