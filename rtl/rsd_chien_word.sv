// One coefficient word of the search: its idle copy and its stepping copy.
module rsd_chien_word #(
  parameter bit STILL = 1'b0          // step factor 1: loaded, never written back
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic [3:0]  slot_clk,       // byte b is clocked by slot b mod 4
  input  logic        load_clk,
  input  logic        load,
  input  logic [15:0] stepped,        // stepped byte of lane n in bits 8n+7:8n
  output logic [63:0] term
);

  // IDLE COPY
  // The idle copy is held inverted, which lets synthesis build each load
  // select without an inverter of its own.
  logic        write_clk;
  logic [63:0] ready_inverted;

  rsd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ready_inverted <= ~write_data;
  end

  // STEPPING COPY
  // Byte 4n + k is loaded at ch_start and written back from lane n in the
  // cycle that the lane steps interleave 4n + k.
  for (genvar b = 0; b < 8; b++) begin : g_byte
    logic [7:0] value;

    if (STILL) begin : g_still
      always_ff @(posedge load_clk) begin
        value <= ~ready_inverted[8 * b +: 8];
      end
    end else begin : g_step
      always_ff @(posedge slot_clk[b % 4]) begin
        value <= load ? ~ready_inverted[8 * b +: 8] : stepped[8 * (b / 4) +: 8];
      end
    end

    assign term[8 * b +: 8] = value;
  end

endmodule
