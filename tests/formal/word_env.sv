// One coefficient word of the search (STILL, as the word of Lambda_6),
// with its write and load as rsd_chien drives them, for the project's own
// mutant proof. write stands for ho_valid && (ho_index == 5) and load for
// ch_start: both come from registers on the rising edge of clk that the
// reset clears at once. The load clock comes from a gate like u_load_gate.
//
// The inputs are free within the rule of the search's set handshake
// (proved on the pair by handshake.sv): a load comes only in a cycle
// with no write, and only after a write that completed (a rising edge with
// write high) since the reset was last asserted.
module word_env (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_in,
  input  logic [63:0] write_data_in,
  input  logic        load_in,
  output logic [63:0] term
);

  logic        write;
  logic [63:0] write_data;
  logic        load;
  logic        written;
  logic        load_clk;
  logic        write_next;

  assign write_next = write_in;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write <= 1'b0;
      load <= 1'b0;
      written <= 1'b0;
    end else begin
      write <= write_next;
      load <= load_in && (written || write) && !write_next;
      written <= written || write;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= write_data_in;
  end

  rsd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (1'b0),
    .gated_clk   (load_clk)
  );

  rsd_chien_word #(
    .STILL (1'b1)
  ) u_word (
    .clk         (clk),
    .test_enable (1'b0),
    .write       (write),
    .write_data  (write_data),
    .slot_clk    (4'b0000),
    .load_clk    (load_clk),
    .load        (load),
    .stepped     (16'h0000),
    .term        (term)
  );

endmodule
