// Output pad cell with 16 mA drive.
module rsd_pad_out (
  input  wire core,
  output wire pad
);

  // Supply pins are joined to the pad ring by the layout.
  sg13g2_IOPadOut16mA u_pad (
    .pad (pad),
    .c2p (core)
  );

endmodule
