// Bond pad: metal only, with no function between its pin and the pad cell.
module bondpad_70x70 (
  input wire pad
);
endmodule
