// Model of the kit's latch-based clock gate for the project's own proofs.
// The cell's Liberty gives GCLK = CLK * int_GATE, with int_GATE a latch of
// GATE + SCE that is open while CLK is low (latch_posedge_precontrol).
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  reg int_gate;
  always @* begin
    if (!CLK) int_gate = GATE | SCE;
  end
  assign GCLK = CLK & int_gate;
endmodule
