// Syndrome windows: eight 16-byte rings that the solver steps past its datapath.
module rsd_solver_window (
  input  logic          clk,
  input  logic          test_enable,
  input  logic          load,
  input  logic          ring,
  input  logic          rotate_head,
  input  logic          evaluate,
  input  logic          insert_locator,
  input  logic [1023:0] syndromes,
  input  logic [7:0]    omega,
  input  logic [63:0]   locator,        // Lambda_1..8 of the interleave in block 0
  input  logic [3:0]    tap_position,
  output logic [127:0]  head,
  output logic [63:0]   tap
);

  // Block b, position p holds S(l, o - p mod 16) of the interleave l that it
  // carries, where o is that interleave's orientation. Block 0 feeds the
  // datapath. The registers have no reset because the snapshot writes all of
  // them before any read.
  logic [15:0][7:0] head_q;
  logic [15:0][7:0] body_q [1:7];

  // MOVES
  function automatic logic [15:0][7:0] rotate(input logic [15:0][7:0] value);
    return {value[14:0], value[15]};
  endfunction

  // An evaluator step turns the ring back by one and puts Omega_l,k where
  // S(l,k) was. In the first step of an 8-term interleave the locator also
  // goes into the positions of S(l,8..15), which those evaluators never read.
  function automatic logic [15:0][7:0] back_insert(input logic [15:0][7:0] value, input logic [7:0] inserted,
                                                   input logic with_locator, input logic [63:0] terms);
    logic [15:0][7:0] result;
    result = {value[0], value[15:1]};
    result[2] = inserted;
    if (with_locator) begin
      for (int j = 1; j <= 8; j++) begin
        result[(9 + j) % 16] = terms[8 * (j - 1) +: 8];
      end
    end
    return result;
  endfunction

  // CLOCKS
  logic head_clk;
  logic body_clk;

  rsd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load || ring || rotate_head || evaluate),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  rsd_clock_gate u_body_gate (
    .clk         (clk),
    .enable      (load || ring),
    .test_enable (test_enable),
    .gated_clk   (body_clk)
  );

  // HEAD BLOCK
  always_ff @(posedge head_clk) begin
    if (load) begin
      for (int p = 0; p < 16; p++) begin
        head_q[p] <= syndromes[8 * ((16 - p) % 16) +: 8];
      end
    end else if (ring) begin
      head_q <= body_q[1];
    end else if (rotate_head) begin
      head_q <= rotate(head_q);
    end else begin
      head_q <= back_insert(head_q, omega, insert_locator, locator);
    end
  end

  // OTHER BLOCKS
  // Only the snapshot and the ring move them, and the ring wraps block 0
  // into block 7 one position further on.
  always_ff @(posedge body_clk) begin
    if (load) begin
      for (int b = 1; b < 8; b++) begin
        for (int p = 0; p < 16; p++) begin
          body_q[b][p] <= syndromes[8 * (16 * b + ((16 - p) % 16)) +: 8];
        end
      end
    end else begin
      for (int b = 1; b < 7; b++) begin
        body_q[b] <= body_q[b + 1];
      end
      body_q[7] <= rotate(head_q);
    end
  end

  // READ PORTS
  assign head = head_q;

  always_comb begin
    tap[7:0] = head_q[tap_position];
    for (int b = 1; b < 8; b++) begin
      tap[8 * b +: 8] = body_q[b][tap_position];
    end
  end

endmodule
