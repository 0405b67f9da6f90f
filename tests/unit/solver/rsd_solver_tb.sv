// Solver testbench: syndromes in, every handoff word, result and solve time checked against the model.
`timescale 1ns / 1ps

module rsd_solver_tb;

  parameter int GF_MULTS = 16;
  parameter int SEED = 1;

  localparam int MAX_CASES = 2048;
  localparam int WORDS = 28;
  localparam int TIMEOUT = 2200;
  localparam int REPORT_LIMIT = 20;

  // CLOCK AND DUT
  logic          clk = 1'b0;
  logic          reset_n = 1'b0;
  logic          snap_valid = 1'b0;
  logic [1023:0] snap_syn = '0;
  logic          set_free = 1'b0;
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

  always #3.6495 clk = !clk;

  rsd_solver #(
    .GF_MULTS (GF_MULTS)
  ) dut (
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

  // VECTORS
  logic [1023:0] syndrome_mem [MAX_CASES];
  logic [63:0]   word_mem [MAX_CASES * WORDS];
  logic [63:0]   result_mem [MAX_CASES];
  logic [31:0]   count_mem [1];
  string         folder;
  int            cases;

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int reports = 0;
  int case_errors;
  int total_waits = 0;
  int peak_cycles = 0;
  int rng_state;

  function automatic int draw(int bound);
    rng_state = rng_state * 1103515245 + 12345;
    return ((rng_state >>> 8) & 32'h7FFFFF) % bound;
  endfunction

  task automatic complain(input int number, input string text);
    case_errors++;
    if (reports < REPORT_LIMIT) begin
      $display("MISMATCH case %0d: %s", number, text);
    end
    reports++;
  endtask

  function automatic logic [1023:0] noise();
    logic [1023:0] value;
    for (int k = 0; k < 32; k++) begin
      value[32 * k +: 32] = 32'(draw(32'h7FFFFF)) ^ (32'(draw(32'h7FFFFF)) << 9);
    end
    return value;
  endfunction

  // ONE SOLVE
  // Inputs are driven and outputs sampled at the falling edge. Cycle 0 is
  // the snap_valid cycle, so ho_last must come in cycle T.
  int next_gap = 1;

  task automatic run_case(input int number, input bit with_reset);
    logic [63:0] result;
    int          solve_time;
    int          waits;
    int          release_cycle;
    int          last_cycle;
    int          words_seen;
    logic        check_words;
    logic [31:0] counts;
    logic        uncorrectable;
    logic        fallback;
    int          reset_at;

    result = result_mem[number];
    counts = result[31:0];
    uncorrectable = result[56];
    fallback = result[57];
    check_words = result[58];
    solve_time = (GF_MULTS >= 30) ? int'(result[55:44]) : int'(result[43:32]);
    waits = (draw(4) == 0) ? 1 + draw(6) : 0;
    release_cycle = solve_time - WORDS + waits;
    reset_at = with_reset ? 1 + draw(solve_time + waits) : -1;
    last_cycle = -1;
    words_seen = 0;

    snap_valid = 1'b1;
    snap_syn = syndrome_mem[number];
    set_free = 1'(draw(2));

    for (int cycle = 1; cycle <= TIMEOUT; cycle++) begin
      @(negedge clk);
      snap_valid = 1'b0;
      snap_syn = noise();
      if (cycle >= release_cycle) begin
        set_free = 1'b1;
      end else if (cycle >= release_cycle - waits) begin
        set_free = 1'b0;
      end else begin
        set_free = 1'(draw(2));
      end

      if (cycle == reset_at) begin
        reset_n = 1'b0;
        @(negedge clk);
        if (ho_valid || res_valid || busy || ho_last) begin
          complain(number, "outputs not idle in reset");
        end
        @(negedge clk);
        reset_n = 1'b1;
        @(negedge clk);
        return;
      end

      if (!busy) begin
        complain(number, $sformatf("busy low in cycle %0d", cycle));
      end

      if (ho_valid) begin
        if (32'(ho_index) != words_seen) begin
          complain(number, $sformatf("ho_index %0d, expected %0d", ho_index, words_seen));
        end
        if (cycle != solve_time + waits - WORDS + 1 + words_seen) begin
          complain(number, $sformatf("word %0d in cycle %0d", words_seen, cycle));
        end
        if (check_words && (ho_data !== word_mem[number * WORDS + words_seen])) begin
          complain(number, $sformatf("word %0d %016x, expected %016x", words_seen, ho_data,
                                     word_mem[number * WORDS + words_seen]));
        end
        words_seen++;
      end
      if (ho_last != (ho_valid && (words_seen == WORDS))) begin
        complain(number, $sformatf("ho_last %b after %0d words", ho_last, words_seen));
      end
      if (res_valid != ho_last) begin
        complain(number, "res_valid apart from ho_last");
      end

      if (ho_last) begin
        last_cycle = cycle;
        if (32'(res_cycles) != solve_time + waits) begin
          complain(number, $sformatf("res_cycles %0d, expected %0d", res_cycles, solve_time + waits));
        end
        if (cycle != solve_time + waits) begin
          complain(number, $sformatf("ho_last in cycle %0d, expected %0d", cycle, solve_time + waits));
        end
        // The fallback root counts run behind the recursion and must all be
        // in by the last word.
        if (fallback && !dut.units_finished) begin
          complain(number, "fallback root counts still running at ho_last");
        end
        if (res_counts != counts) begin
          complain(number, $sformatf("res_counts %08x, expected %08x", res_counts, counts));
        end
        if ((res_fallback != fallback) || (res_uncorrectable != uncorrectable)
            || (ho_uncorrectable != uncorrectable)) begin
          complain(number, $sformatf("flags fallback %b uncorrectable %b %b, expected %b %b", res_fallback,
                                     res_uncorrectable, ho_uncorrectable, fallback, uncorrectable));
        end
        break;
      end
    end

    if (last_cycle < 0) begin
      complain(number, "no ho_last before the time-out");
      reset_n = 1'b0;
      @(negedge clk);
      reset_n = 1'b1;
    end

    // The next snapshot may come in the ho_last cycle itself.
    next_gap = draw(5) - 1;
    if (next_gap >= 0) begin
      @(negedge clk);
      if (busy) begin
        complain(number, "busy after ho_last");
      end
      if (ho_valid || res_valid) begin
        complain(number, "handoff after ho_last");
      end
      for (int k = 0; k < next_gap; k++) begin
        set_free = 1'(draw(2));
        @(negedge clk);
      end
    end

    total_waits += waits;
    if (solve_time > peak_cycles) begin
      peak_cycles = solve_time;
    end
  endtask

  // MAIN
  initial begin
    rng_state = SEED;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/solver_count.hex"}, count_mem);
    $readmemh({folder, "/solver_syndromes.hex"}, syndrome_mem);
    $readmemh({folder, "/solver_words.hex"}, word_mem);
    $readmemh({folder, "/solver_results.hex"}, result_mem);
    cases = int'(count_mem[0]);
    if ((cases < 1) || (cases > MAX_CASES)) begin
      $fatal(1, "bad case count %0d in %s", cases, folder);
    end

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; number < cases; number++) begin
      // A reset in the middle of a solve must leave nothing behind, so the
      // case runs again in full after it.
      case_errors = 0;
      if ((number % 41) == 5) begin
        run_case(number, 1'b1);
      end
      run_case(number, 1'b0);
      if (case_errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("GF_MULTS=%0d: %0d cases, %0d cycles waited for set_free, longest solve %0d cycles",
             GF_MULTS, cases, total_waits, peak_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "solver bench failed");
    end
    $finish;
  end

endmodule
