// Test mode output select, kept as a kit cell.
module rsd_test_mux (
  input  logic in0,
  input  logic in1,
  input  logic select,
  output logic out
);

  // An instantiated cell keeps a constant in1 from being folded away before
  // the scan chains are stitched to it.
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (in0),
    .A1 (in1),
    .S  (select),
    .X  (out)
  );

endmodule
