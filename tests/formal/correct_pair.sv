// Mutant 107 of sign-off's draw (u_correct.ch_start never reset), proved
// on the drain sequencer, for the project's own mutant proofs
// (tests/formal/README.rst). rsd_correct and rsd_correct_mutant, the
// mutated copy that prove_props.sh writes, share every input, and every
// input is free, but for ch_ready, which comes from a register that the
// reset clears at once, as rsd_chien's does.
//
// Proved, from a start of zeros, with the clock and the reset free:
// - every output of the two other than ch_start is equal in every cycle;
// - the two ch_start differ only while no rising edge of clk with reset_n
//   high has come since reset_n last fell (seen_edge low), and the
//   original's ch_start is then low, and rises only on an edge after the
//   one that sets seen_edge;
// - in the original, a ch_step comes only with a ch_start or after one
//   since reset_n last fell (started), and every ch_start comes with a
//   ch_step.
module correct_pair (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ch_ready_in,
  input  logic        ch_err_valid,
  input  logic [63:0] ch_err,
  input  logic        ch_uncorrectable,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic [3:0]  of_free
);

  logic        ch_ready;
  logic        ch_start [2];
  logic        ch_step [2];
  logic        rd_en [2];
  logic [7:0]  rd_addr [2];
  logic        of_wr [2];
  logic [65:0] of_data [2];
  logic        drain_done [2];
  logic [3:0]  bytes_corrected_inc [2];
  logic        bytes_corrected_valid [2];
  logic        draining [2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ch_ready <= 1'b0;
    end else begin
      ch_ready <= ch_ready_in;
    end
  end

  rsd_correct u_gold (
    .clk                   (clk),
    .reset_n               (reset_n),
    .ch_ready              (ch_ready),
    .ch_start              (ch_start[0]),
    .ch_step               (ch_step[0]),
    .ch_err_valid          (ch_err_valid),
    .ch_err                (ch_err),
    .ch_uncorrectable      (ch_uncorrectable),
    .rd_en                 (rd_en[0]),
    .rd_addr               (rd_addr[0]),
    .rd_valid              (rd_valid),
    .rd_data               (rd_data),
    .of_free               (of_free),
    .of_wr                 (of_wr[0]),
    .of_data               (of_data[0]),
    .drain_done            (drain_done[0]),
    .bytes_corrected_inc   (bytes_corrected_inc[0]),
    .bytes_corrected_valid (bytes_corrected_valid[0]),
    .draining              (draining[0])
  );

  rsd_correct_mutant u_mutant (
    .clk                   (clk),
    .reset_n               (reset_n),
    .ch_ready              (ch_ready),
    .ch_start              (ch_start[1]),
    .ch_step               (ch_step[1]),
    .ch_err_valid          (ch_err_valid),
    .ch_err                (ch_err),
    .ch_uncorrectable      (ch_uncorrectable),
    .rd_en                 (rd_en[1]),
    .rd_addr               (rd_addr[1]),
    .rd_valid              (rd_valid),
    .rd_data               (rd_data),
    .of_free               (of_free),
    .of_wr                 (of_wr[1]),
    .of_data               (of_data[1]),
    .drain_done            (drain_done[1]),
    .bytes_corrected_inc   (bytes_corrected_inc[1]),
    .bytes_corrected_valid (bytes_corrected_valid[1]),
    .draining              (draining[1])
  );

  // seen_edge: a rising edge of clk with reset_n high since reset_n last
  // fell; seen_before: seen_edge as it was before the last such edge.
  // started: the original has had a ch_start since reset_n last fell.
  logic seen_edge;
  logic seen_before;
  logic started;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seen_edge <= 1'b0;
      seen_before <= 1'b0;
      started <= 1'b0;
    end else begin
      seen_edge <= 1'b1;
      seen_before <= seen_edge;
      started <= started || ch_start[0];
    end
  end

  // Every register of the sequencer but ch_start, equal on both sides: not
  // a claim of its own, but the invariant that lets the prover close the
  // induction quickly.
  always_comb begin
    assert (u_gold.step_count == u_mutant.step_count);
    assert (u_gold.step_wait == u_mutant.step_wait);
    assert (u_gold.in_flight == u_mutant.in_flight);
    assert (u_gold.write_history == u_mutant.write_history);
    assert (u_gold.step_history == u_mutant.step_history);
    assert (u_gold.write_column == u_mutant.write_column);
    assert (u_gold.last_written == u_mutant.last_written);
  end

  always_comb begin
    assert (ch_step[0] == ch_step[1]);
    assert (rd_en[0] == rd_en[1]);
    assert (rd_addr[0] == rd_addr[1]);
    assert (of_wr[0] == of_wr[1]);
    assert (of_data[0] == of_data[1]);
    assert (drain_done[0] == drain_done[1]);
    assert (bytes_corrected_inc[0] == bytes_corrected_inc[1]);
    assert (bytes_corrected_valid[0] == bytes_corrected_valid[1]);
    assert (draining[0] == draining[1]);
    if (ch_start[0] != ch_start[1]) assert (!seen_edge);
    if (!seen_edge) assert (!ch_start[0] && !started);
    if (ch_start[0]) assert (seen_before);
    if (ch_step[0]) assert (ch_start[0] || started);
    if (ch_start[0]) assert (ch_step[0]);
  end

endmodule
