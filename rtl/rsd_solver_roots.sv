// Root count lane: evaluates a locator at two powers of alpha per cycle and steps its terms.
module rsd_solver_roots
  import rsd_gf_pkg::*;
#(
  parameter int TERMS = 8,
  parameter bit RESTORE = 1'b0
) (
  input  logic [8*TERMS-1:0] terms,        // Lambda_i * alpha^(2ki), i = 1..TERMS, in cycle k
  input  logic               last,         // cycle 127
  output logic [8*TERMS-1:0] terms_next,
  output logic [1:0]         roots
);

  // STEP CONSTANTS
  function automatic logic [8*TERMS-1:0] powers();
    logic [8*TERMS-1:0] result;
    for (int i = 1; i <= TERMS; i++) begin
      result[8 * (i - 1) +: 8] = gf_alpha_pow(i);
    end
    return result;
  endfunction

  localparam logic [8*TERMS-1:0] POWERS = powers();

  logic [8*TERMS-1:0] terms_half;
  logic [8*TERMS-1:0] terms_full;
  logic [7:0]         even_sum;
  logic [7:0]         odd_sum;

  // TERM NETWORKS
  always_comb begin
    for (int i = 0; i < TERMS; i++) begin
      terms_half[8 * i +: 8] = gf_mul(terms[8 * i +: 8], POWERS[8 * i +: 8]);
      terms_full[8 * i +: 8] = gf_mul(terms_half[8 * i +: 8], POWERS[8 * i +: 8]);
    end
  end

  // A lane that must give its locator back steps by alpha^i in its last
  // cycle: 127 double steps and one single step make alpha^(255i).
  if (RESTORE) begin : g_restore
    assign terms_next = last ? terms_half : terms_full;
  end else begin : g_run
    assign terms_next = terms_full;
  end

  // SUMS
  always_comb begin
    even_sum = 8'h01;
    odd_sum = 8'h01;
    for (int i = 0; i < TERMS; i++) begin
      even_sum = even_sum ^ terms[8 * i +: 8];
      odd_sum = odd_sum ^ terms_half[8 * i +: 8];
    end
  end

  // The odd point of the last cycle is alpha^255, already counted as alpha^0.
  assign roots = 2'(even_sum == 8'h00) + 2'((odd_sum == 8'h00) && !last);

endmodule
