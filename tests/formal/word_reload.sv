// The search's coefficient words after a load that the original does not
// make, for the project's own proof of mutant 107 (tests/formal/README.rst).
// Two copies of each kind of word (stepping, and STILL as the word of
// Lambda_6) take the same writes and stepped bytes, with their clocks
// gated as rsd_chien gates them. Copy 0 loads on the original's ch_start;
// copy 1 on the mutant's, which correct_pair.sv proves equal to it once a
// rising edge of clk with reset_n high has come since reset_n last fell
// (seen_edge), and which is free before that.
//
// The steps follow the rule that correct_pair.sv proves on the sequencer:
// a ch_step comes only with a ch_start or after one since reset_n last
// fell, and step_delay[k] is that ch_step k + 1 edges later, so a slot
// steps only once started is high. The stepped bytes are one free input
// to both copies: rsd_chien forms them from the word's own bytes, which
// this proof shows equal from started on, before any step.
//
// Proved, from a start of zeros, with the clock and the reset free: from
// the first load of the original since reset_n last fell (started), the
// two copies of each word hold the same bytes.
module word_reload (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_in,
  input  logic [63:0] write_data_in,
  input  logic        load_in,
  input  logic        extra_load,
  input  logic [3:0]  step_in,
  input  logic [15:0] stepped
);

  logic        write;
  logic [63:0] write_data;
  logic        load;
  logic [3:0]  step;
  logic        seen_edge;
  logic        started;
  logic        load_copy [2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write <= 1'b0;
      load <= 1'b0;
      step <= '0;
      seen_edge <= 1'b0;
      started <= 1'b0;
    end else begin
      write <= write_in;
      load <= load_in && seen_edge;
      step <= step_in & {4{started || load}};
      seen_edge <= 1'b1;
      started <= started || load;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= write_data_in;
  end

  assign load_copy[0] = load;
  assign load_copy[1] = seen_edge ? load : extra_load;

  logic [63:0] term [2];
  logic [63:0] still_term [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic [3:0] slot_clk;
    logic       load_clk;

    for (genvar k = 0; k < 4; k++) begin : g_slot
      rsd_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (load_copy[c] || step[k]),
        .test_enable (1'b0),
        .gated_clk   (slot_clk[k])
      );
    end

    rsd_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load_copy[c]),
      .test_enable (1'b0),
      .gated_clk   (load_clk)
    );

    rsd_chien_word #(
      .STILL (1'b0)
    ) u_word (
      .clk         (clk),
      .test_enable (1'b0),
      .write       (write),
      .write_data  (write_data),
      .slot_clk    (slot_clk),
      .load_clk    (load_clk),
      .load        (load_copy[c]),
      .stepped     (stepped),
      .term        (term[c])
    );

    rsd_chien_word #(
      .STILL (1'b1)
    ) u_still (
      .clk         (clk),
      .test_enable (1'b0),
      .write       (write),
      .write_data  (write_data),
      .slot_clk    (slot_clk),
      .load_clk    (load_clk),
      .load        (load_copy[c]),
      .stepped     (stepped),
      .term        (still_term[c])
    );
  end

  always_comb begin
    if (started) assert (term[0] == term[1]);
    if (started) assert (still_term[0] == still_term[1]);
  end

endmodule
