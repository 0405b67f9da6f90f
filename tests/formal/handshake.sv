// The search's set handshake, proved on rsd_chien and rsd_correct for the
// project's own mutant proofs (tests/formal/README.rst). The handoff
// writes follow every rule that solver_handoff.sv proves on the solver, and
// are otherwise free: a burst starts at word 0 only in the cycle after
// set_free, counts up by one in every cycle until a word marked last, only
// word 27 may be marked last, and the cycle after it has no write. The other inputs are free, each through
// a register on the rising edge of clk, as in rsd_core.
//
// Proved: in a cycle with ch_start, the coefficient words are not written,
// and every one of them has been written, on a rising edge with reset_n
// high, since reset_n last fell.
module handshake (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start_in,
  input  logic       last_in,
  input  logic       ho_uncorrectable_in,
  input  logic       rd_valid_in,
  input  logic [3:0] of_free_in
);

  localparam int WORDS = 28;

  logic        ho_valid;
  logic [4:0]  ho_index;
  logic        ho_last;
  logic        ho_uncorrectable;
  logic        rd_valid;
  logic [3:0]  of_free;
  logic        set_free;
  logic        going_on;

  assign going_on = ho_valid && !ho_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ho_valid <= 1'b0;
      ho_index <= '0;
      ho_last <= 1'b0;
      ho_uncorrectable <= 1'b0;
      rd_valid <= 1'b0;
      of_free <= '0;
    end else begin
      if (going_on) begin
        ho_valid <= 1'b1;
        ho_index <= ho_index + 5'd1;
        ho_last <= last_in && (ho_index + 5'd1 == 5'd27);
      end else begin
        ho_valid <= set_free && start_in && !ho_last;
        ho_index <= '0;
        ho_last <= 1'b0;
      end
      ho_uncorrectable <= ho_uncorrectable_in;
      rd_valid <= rd_valid_in;
      of_free <= of_free_in;
    end
  end

  logic        ch_ready;
  logic        ch_start;
  logic        ch_step;
  logic        ch_err_valid;
  logic [63:0] ch_err;
  logic        ch_uncorrectable;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        of_wr;
  logic [65:0] of_data;
  logic        drain_done;
  logic [3:0]  bytes_corrected_inc;
  logic        bytes_corrected_valid;
  logic        draining;

  rsd_chien u_chien (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (1'b0),
    .ho_valid         (ho_valid),
    .ho_index         (ho_index),
    .ho_data          (64'd0),
    .ho_last          (ho_last),
    .ho_uncorrectable (ho_uncorrectable),
    .set_free         (set_free),
    .ch_ready         (ch_ready),
    .ch_start         (ch_start),
    .ch_step          (ch_step),
    .ch_err_valid     (ch_err_valid),
    .ch_err           (ch_err),
    .ch_uncorrectable (ch_uncorrectable)
  );

  rsd_correct u_correct (
    .clk                   (clk),
    .reset_n               (reset_n),
    .ch_ready              (ch_ready),
    .ch_start              (ch_start),
    .ch_step               (ch_step),
    .ch_err_valid          (ch_err_valid),
    .ch_err                (ch_err),
    .ch_uncorrectable      (ch_uncorrectable),
    .rd_en                 (rd_en),
    .rd_addr               (rd_addr),
    .rd_valid              (rd_valid),
    .rd_data               (64'd0),
    .of_free               (of_free),
    .of_wr                 (of_wr),
    .of_data               (of_data),
    .drain_done            (drain_done),
    .bytes_corrected_inc   (bytes_corrected_inc),
    .bytes_corrected_valid (bytes_corrected_valid),
    .draining              (draining)
  );

  // Words written on a rising edge since reset_n last fell.
  logic [WORDS-1:0] written;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written <= '0;
    end else if (ho_valid && (ho_index < 5'(WORDS))) begin
      written[ho_index] <= 1'b1;
    end
  end

  always_comb begin
    if (ch_start) begin
      assert (!ho_valid);
      assert (&written);
    end
  end

endmodule
