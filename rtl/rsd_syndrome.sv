// Syndrome array: 128 Horner registers updated by one transfer per cycle.
module rsd_syndrome
  import rsd_gf_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,
  input  logic          xfer_valid,
  input  logic [15:0]   xfer_data,
  input  logic [1:0]    xfer_quarter,
  input  logic          xfer_first_col,
  input  logic          xfer_last,
  output logic          snap_valid,
  output logic [1023:0] snap_syn
);

  localparam int BANK_BITS = 256;     // interleaves 2q and 2q+1, 16 syndromes each

  // SNAPSHOT STROBE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= xfer_valid && xfer_last;
    end
  end

  // SHARED UPDATE
  // A transfer touches one quarter bank only, so the four banks share one
  // set of Horner networks behind a select on xfer_quarter.
  logic [BANK_BITS-1:0] bank_syndromes [4];
  logic [BANK_BITS-1:0] selected;
  logic [BANK_BITS-1:0] updated;

  assign selected = bank_syndromes[xfer_quarter];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar i = 0; i < 16; i++) begin : g_syndrome
      localparam logic [7:0] ROOT = gf_alpha_pow(i + 1);
      localparam int LSB = 8 * (16 * half + i);

      logic [7:0] scaled;

      assign scaled = xfer_first_col ? 8'h00 : gf_mul(selected[LSB +: 8], ROOT);
      assign updated[LSB +: 8] = scaled ^ xfer_data[8 * half +: 8];
    end
  end

  // QUARTER BANKS
  // Each bank is clocked only by its own transfers. The registers have no
  // reset because column 0 overwrites them.
  for (genvar q = 0; q < 4; q++) begin : g_bank
    logic bank_clk;

    rsd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (xfer_valid && (xfer_quarter == 2'(q))),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    logic [BANK_BITS-1:0] syndromes;

    always_ff @(posedge bank_clk) begin
      syndromes <= updated;
    end

    assign bank_syndromes[q] = syndromes;
    assign snap_syn[BANK_BITS * q +: BANK_BITS] = syndromes;
  end

endmodule
