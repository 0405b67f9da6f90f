// Fallback root count unit: counts the roots of one 8-term locator over 128 cycles.
module rsd_solver_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [63:0] locator,     // Lambda_1..8
  output logic        busy,
  output logic        done,
  output logic [3:0]  count
);

  logic [63:0] terms_q;
  logic [63:0] terms_next;
  logic [6:0]  tick_q;
  logic [1:0]  roots;
  logic        last;
  logic        terms_clk;

  assign last = (tick_q == 7'd127);

  rsd_solver_roots #(
    .TERMS   (8),
    .RESTORE (1'b0)
  ) u_roots (
    .terms      (terms_q),
    .last       (last),
    .terms_next (terms_next),
    .roots      (roots)
  );

  // TERMS
  // No reset: start loads them before the first count.
  rsd_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (test_enable),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    terms_q <= start ? locator : terms_next;
  end

  // COUNT
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      tick_q <= 7'd0;
      count <= 4'd0;
    end else begin
      done <= busy && last;
      if (start) begin
        busy <= 1'b1;
        tick_q <= 7'd0;
        count <= 4'd0;
      end else if (busy) begin
        tick_q <= tick_q + 7'd1;
        count <= count + 4'(roots);
        if (last) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
