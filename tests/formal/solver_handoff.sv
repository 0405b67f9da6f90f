// The solver's handoff rule, proved on rsd_solver for the project's own
// mutant proofs (tests/formal/README.rst). With every input free (each
// through a register on the rising edge of clk, as in rsd_core, and
// set_free high in reset, as rsd_chien drives it):
// - a burst of handoff writes starts only in the cycle after set_free, and
//   goes on in every cycle until a word marked last;
// - a burst starts at word 0 and counts up by one;
// - the word marked last is word 27, and no write follows in the next
//   cycle.
module solver_handoff (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          snap_valid_in,
  input  logic [1023:0] snap_syn_in,
  input  logic          set_free_in
);

  logic          snap_valid;
  logic [1023:0] snap_syn;
  logic          set_free;
  logic          ho_valid;
  logic [4:0]    ho_index;
  logic [63:0]   ho_data;
  logic          ho_last;
  logic          ho_uncorrectable;
  logic          res_valid;
  logic [31:0]   res_counts;
  logic          res_fallback;
  logic          res_uncorrectable;
  logic [10:0]   res_cycles;
  logic          busy;

  // set_free is !ch_ready in rsd_chien: high while reset_n is low, and
  // changing only on a rising edge of clk.
  logic ch_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snap_valid <= 1'b0;
      ch_ready <= 1'b0;
    end else begin
      snap_valid <= snap_valid_in;
      ch_ready <= !set_free_in;
    end
  end

  assign set_free = !ch_ready;

  always_ff @(posedge clk) begin
    snap_syn <= snap_syn_in;
  end

  rsd_solver u_solver (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .snap_valid        (snap_valid),
    .snap_syn          (snap_syn),
    .set_free          (set_free),
    .ho_valid          (ho_valid),
    .ho_index          (ho_index),
    .ho_data           (ho_data),
    .ho_last           (ho_last),
    .ho_uncorrectable  (ho_uncorrectable),
    .res_valid         (res_valid),
    .res_counts        (res_counts),
    .res_fallback      (res_fallback),
    .res_uncorrectable (res_uncorrectable),
    .res_cycles        (res_cycles),
    .busy              (busy)
  );

  // What the last rising edge saw.
  logic       may_start;   // set_free
  logic       going_on;    // a word that was not the last
  logic [4:0] last_index;
  logic       after_last;  // the word marked last

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      may_start <= 1'b0;
      going_on <= 1'b0;
      last_index <= '0;
      after_last <= 1'b0;
    end else begin
      may_start <= set_free;
      going_on <= ho_valid && !ho_last;
      last_index <= ho_index;
      after_last <= ho_valid && ho_last;
    end
  end

  always_comb begin
    if (ho_valid) assert (may_start || going_on);
    if (going_on) assert (ho_valid);
    if (ho_valid && !going_on) assert (ho_index == 5'd0);
    if (ho_valid && going_on) assert (ho_index == last_index + 5'd1);
    if (ho_last) assert (ho_valid && (ho_index == 5'd27));
    if (after_last) assert (!ho_valid);
  end

endmodule
