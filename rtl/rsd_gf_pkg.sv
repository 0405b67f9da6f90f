// GF(2^8) arithmetic over p(x) = x^8 + x^4 + x^3 + x^2 + 1.
package rsd_gf_pkg;

  localparam logic [8:0] FIELD_POLY = 9'h11D;

  // MULTIPLY
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ (15'(a) << i);
      end
    end
    for (int k = 14; k >= 8; k--) begin
      if (product[k]) begin
        product = product ^ (15'(FIELD_POLY) << (k - 8));
      end
    end
    return product[7:0];
  endfunction

  // ALPHA POWERS
  // Constant only: callers pass elaboration-time exponents, so synthesis
  // folds gf_mul(x, gf_alpha_pow(k)) into an XOR network.
  function automatic logic [7:0] gf_alpha_pow(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < (exponent % 255); i++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // INVERSE
  // a^254 by square and multiply; the inverse of zero is zero.
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] a6;
    logic [7:0] a12;
    logic [7:0] a15;
    logic [7:0] a30;
    logic [7:0] a60;
    logic [7:0] a120;
    logic [7:0] a127;
    a2 = gf_mul(a, a);
    a3 = gf_mul(a2, a);
    a6 = gf_mul(a3, a3);
    a12 = gf_mul(a6, a6);
    a15 = gf_mul(a12, a3);
    a30 = gf_mul(a15, a15);
    a60 = gf_mul(a30, a30);
    a120 = gf_mul(a60, a60);
    a127 = gf_mul(a120, gf_mul(a6, a));
    return gf_mul(a127, a127);
  endfunction

endpackage
