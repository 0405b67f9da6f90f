// Mutant 107 of sign-off's draw (u_correct.ch_start never reset), proved
// on the search, for the project's own mutant proofs
// (tests/formal/README.rst). Two copies of rsd_chien take the same inputs
// but for ch_start: copy 0 takes the original's, copy 1 the mutant's.
// correct_pair.sv proves on the sequencer, for any inputs but a ch_ready
// that the reset clears as this search's own does, what this harness
// takes as its rules:
// - the original's ch_start is low until a rising edge of clk with reset_n
//   high has come since reset_n last fell (seen_edge), and rises only on
//   a later edge; the mutant's equals it from seen_edge on, and before
//   that is free;
// - a ch_step comes only with a ch_start or after one since reset_n last
//   fell (started), and every ch_start comes with a ch_step.
// Every other input is free, each through a register on the rising edge
// of clk, as in rsd_core.
//
// Proved, from a start of zeros, with the clock and the reset free: every
// output of the two copies is equal in every cycle. The proof runs in two
// parts. The first proves the lemmas below, on their own. The second
// (CHIEN_PAIR_OUTPUTS defined) takes the lemmas as assumptions, which the
// first part has shown to hold in every reachable state, and proves the
// rest: the last register of each division lane and ch_err, which are the
// same logic on both sides behind registers that the lemmas show equal.
`ifdef CHIEN_PAIR_OUTPUTS
`define LEMMA assume
`else
`define LEMMA assert
`endif

module chien_pair (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ho_valid_in,
  input  logic [4:0]  ho_index_in,
  input  logic [63:0] ho_data_in,
  input  logic        ho_last_in,
  input  logic        ho_uncorrectable_in,
  input  logic        start_in,
  input  logic        step_in,
  input  logic        extra_start
);

  logic        ho_valid;
  logic [4:0]  ho_index;
  logic [63:0] ho_data;
  logic        ho_last;
  logic        ho_uncorrectable;
  logic        ch_start;
  logic        ch_step;
  logic        seen_edge;
  logic        started;
  logic        start_copy [2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ho_valid <= 1'b0;
      ho_last <= 1'b0;
      ho_uncorrectable <= 1'b0;
      ch_start <= 1'b0;
      ch_step <= 1'b0;
      seen_edge <= 1'b0;
      started <= 1'b0;
    end else begin
      ho_valid <= ho_valid_in;
      ho_last <= ho_valid_in && ho_last_in;
      ho_uncorrectable <= ho_uncorrectable_in;
      ch_start <= start_in && seen_edge;
      ch_step <= (start_in && seen_edge) || (step_in && (started || ch_start));
      seen_edge <= 1'b1;
      started <= started || ch_start;
    end
  end

  always_ff @(posedge clk) begin
    ho_index <= ho_index_in;
    ho_data <= ho_data_in;
  end

  assign start_copy[0] = ch_start;
  assign start_copy[1] = seen_edge ? ch_start : extra_start;

  logic        set_free [2];
  logic        ch_ready [2];
  logic        ch_err_valid [2];
  logic [63:0] ch_err [2];
  logic        ch_uncorrectable [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    rsd_chien u_chien (
      .clk              (clk),
      .reset_n          (reset_n),
      .test_enable      (1'b0),
      .ho_valid         (ho_valid),
      .ho_index         (ho_index),
      .ho_data          (ho_data),
      .ho_last          (ho_last),
      .ho_uncorrectable (ho_uncorrectable),
      .set_free         (set_free[c]),
      .ch_ready         (ch_ready[c]),
      .ch_start         (start_copy[c]),
      .ch_step          (ch_step),
      .ch_err_valid     (ch_err_valid[c]),
      .ch_err           (ch_err[c]),
      .ch_uncorrectable (ch_uncorrectable[c])
    );
  end

  // LEMMAS
  // The registers that no ch_start reaches are equal always, those that it
  // loads are equal from started on, and every register with a reset holds
  // its reset value until seen_edge.
  always_comb begin
    `LEMMA (g_copy[0].u_chien.step_delay == g_copy[1].u_chien.step_delay);
    `LEMMA (g_copy[0].u_chien.issue_index == g_copy[1].u_chien.issue_index);
    `LEMMA (g_copy[0].u_chien.ready_uncorrectable == g_copy[1].u_chien.ready_uncorrectable);
    if (!seen_edge) begin
      `LEMMA (!ch_ready[0] && !g_copy[0].u_chien.ready_uncorrectable && !ch_uncorrectable[0]);
      `LEMMA (!ch_ready[1] && !g_copy[1].u_chien.ready_uncorrectable && !ch_uncorrectable[1]);
      `LEMMA (g_copy[0].u_chien.step_delay == '0 && !ch_err_valid[0] && ch_err[0] == '0);
      `LEMMA (g_copy[1].u_chien.step_delay == '0 && !ch_err_valid[1] && ch_err[1] == '0);
    end
    if (g_copy[0].u_chien.step_delay != '0) `LEMMA (started);
    if (ch_step) `LEMMA (ch_start || started);
    if (ch_start || started) `LEMMA (seen_edge);
    if (started) begin
      for (int i = 0; i < 8; i++) begin
        `LEMMA (g_copy[0].u_chien.lambda_low[i] == g_copy[1].u_chien.lambda_low[i]);
      end
      for (int k = 0; k < 14; k++) begin
        `LEMMA (g_copy[0].u_chien.omega[k] == g_copy[1].u_chien.omega[k]);
      end
      for (int h = 0; h <= 6; h++) begin
        `LEMMA (g_copy[0].u_chien.high_term[h] == g_copy[1].u_chien.high_term[h]);
      end
    end
  end

  for (genvar i = 1; i <= 8; i++) begin : g_check_low
    always_comb begin
      `LEMMA (g_copy[0].u_chien.g_low[i].u_word.ready_inverted
              == g_copy[1].u_chien.g_low[i].u_word.ready_inverted);
    end
  end

  for (genvar k = 0; k < 14; k++) begin : g_check_omega
    always_comb begin
      `LEMMA (g_copy[0].u_chien.g_omega[k].u_word.ready_inverted
              == g_copy[1].u_chien.g_omega[k].u_word.ready_inverted);
    end
  end

  for (genvar h = 0; h < 6; h++) begin : g_check_high
    always_comb begin
      `LEMMA (g_copy[0].u_chien.g_high[h].ready_byte
              == g_copy[1].u_chien.g_high[h].ready_byte);
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_check_lane
    always_comb begin
      `LEMMA (g_copy[0].u_chien.g_lane[n].odd_a == g_copy[1].u_chien.g_lane[n].odd_a);
      `LEMMA (g_copy[0].u_chien.g_lane[n].num_a == g_copy[1].u_chien.g_lane[n].num_a);
      `LEMMA (g_copy[0].u_chien.g_lane[n].root_a == g_copy[1].u_chien.g_lane[n].root_a);
      `LEMMA (g_copy[0].u_chien.g_lane[n].odd_15_b == g_copy[1].u_chien.g_lane[n].odd_15_b);
      `LEMMA (g_copy[0].u_chien.g_lane[n].root_b == g_copy[1].u_chien.g_lane[n].root_b);
    end
  end

  always_comb begin
    `LEMMA (set_free[0] == set_free[1]);
    `LEMMA (ch_ready[0] == ch_ready[1]);
    `LEMMA (ch_err_valid[0] == ch_err_valid[1]);
    `LEMMA (ch_uncorrectable[0] == ch_uncorrectable[1]);
  end

  // OUTPUTS
`ifdef CHIEN_PAIR_OUTPUTS
  for (genvar n = 0; n < 2; n++) begin : g_check_division
    always_comb begin
      assert (g_copy[0].u_chien.g_lane[n].num_odd14_b == g_copy[1].u_chien.g_lane[n].num_odd14_b);
    end
  end

  always_comb begin
    assert (ch_err[0] == ch_err[1]);
  end
`endif

endmodule
