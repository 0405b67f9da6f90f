// The search and the drain sequencer as rsd_core joins them, for the
// project's own mutant proofs. Every input other than the clock and the
// reset passes a register on the rising edge of clk, as every one of them
// does in rsd_core, so that it changes only after that edge. The handoff
// write follows the one rule that the solver keeps (proved on the solver
// by solver_handoff.sv): a burst of writes starts only in the cycle after
// set_free, and goes on only while no word marked last has been written.
// Within that rule the index, data, length and ending of a burst are free.
module drain_pair (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ho_valid_in,
  input  logic [4:0]  ho_index_in,
  input  logic [63:0] ho_data_in,
  input  logic        ho_last_in,
  input  logic        ho_uncorrectable_in,
  input  logic        rd_valid_in,
  input  logic [63:0] rd_data_in,
  input  logic [3:0]  of_free_in,
  output logic        set_free,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  output logic        of_wr,
  output logic [65:0] of_data,
  output logic        drain_done,
  output logic [3:0]  bytes_corrected_inc,
  output logic        bytes_corrected_valid,
  output logic        draining
);

  logic        ho_valid;
  logic [4:0]  ho_index;
  logic [63:0] ho_data;
  logic        ho_last;
  logic        ho_uncorrectable;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [3:0]  of_free;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ho_valid <= 1'b0;
      ho_last <= 1'b0;
      ho_uncorrectable <= 1'b0;
      rd_valid <= 1'b0;
      of_free <= '0;
    end else begin
      ho_valid <= ho_valid_in && (set_free || (ho_valid && !ho_last));
      ho_last <= ho_valid_in && ho_last_in && (set_free || (ho_valid && !ho_last));
      ho_uncorrectable <= ho_uncorrectable_in;
      rd_valid <= rd_valid_in;
      of_free <= of_free_in;
    end
  end

  always_ff @(posedge clk) begin
    ho_index <= ho_index_in;
    ho_data <= ho_data_in;
    rd_data <= rd_data_in;
  end

  logic        ch_ready;
  logic        ch_start;
  logic        ch_step;
  logic        ch_err_valid;
  logic [63:0] ch_err;
  logic        ch_uncorrectable;

  rsd_chien u_chien (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (1'b0),
    .ho_valid         (ho_valid),
    .ho_index         (ho_index),
    .ho_data          (ho_data),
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
    .rd_data               (rd_data),
    .of_free               (of_free),
    .of_wr                 (of_wr),
    .of_data               (of_data),
    .drain_done            (drain_done),
    .bytes_corrected_inc   (bytes_corrected_inc),
    .bytes_corrected_valid (bytes_corrected_valid),
    .draining              (draining)
  );

endmodule
