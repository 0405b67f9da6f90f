module tb_rsd_chien;

  localparam int COLUMNS = 255;
  localparam int WORDS = 28;
  localparam int SET_LINES = 30;
  localparam int MAX_GROUPS = 32;
  localparam int CHIEN_LATENCY = 7;
  localparam int START_AFTER_STEP = 4;
  localparam int STEP_SPACING = 5;

  // CASES
  string       cases = "tests/cases/datapath";
  logic [31:0] count_word [1];
  logic [63:0] sets       [MAX_GROUPS * SET_LINES];
  logic [63:0] expected   [MAX_GROUPS * COLUMNS];
  int          groups;
  int          errors = 0;
  int          checked = 0;
  int          tight_swaps = 0;
  int          cycle = 0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #3.6495 clk = !clk;

  // DUT
  logic        ho_valid = 1'b0;
  logic [4:0]  ho_index = '0;
  logic [63:0] ho_data = '0;
  logic        ho_last = 1'b0;
  logic        ho_uncorrectable = 1'b0;
  logic        set_free;
  logic        ch_ready;
  logic        ch_start = 1'b0;
  logic        ch_step = 1'b0;
  logic        ch_err_valid;
  logic [63:0] ch_err;
  logic        ch_uncorrectable;

  rsd_chien dut (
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

  // SEARCH PROGRESS
  int search_group = -1;
  int search_column = 0;
  int search_done = -1;             // last group whose 255 steps are issued
  int last_step_cycle = -100;

  // HANDOFF DRIVER
  // Set g is written as soon as the idle set is free (g % 3 == 0), near the
  // end of the previous group's search (g % 3 == 1), or well after it
  // (g % 3 == 2).
  task automatic handoff(input int g);
    while (!set_free) begin
      @(negedge clk);
    end
    if (g % 3 == 1) begin
      while (search_done < g - 1 && !(search_group == g - 1 && search_column >= 220)) begin
        @(negedge clk);
      end
    end else if (g % 3 == 2) begin
      while (search_done < g - 1) begin
        @(negedge clk);
      end
      repeat (20) @(negedge clk);
    end
    for (int w = 0; w < WORDS; w++) begin
      if (g % 3 == 2 && $urandom_range(0, 4) == 0) begin
        ho_valid = 1'b0;
        ho_index = 5'($urandom);
        ho_data = {$urandom, $urandom};
        @(negedge clk);
      end
      ho_valid = 1'b1;
      ho_index = 5'(w);
      ho_data = sets[g * SET_LINES + w];
      ho_last = w == WORDS - 1;
      ho_uncorrectable = (w == WORDS - 1) && sets[g * SET_LINES + WORDS][0];
      @(negedge clk);
    end
    ho_valid = 1'b0;
    ho_last = 1'b0;
    ho_uncorrectable = 1'b0;
    ho_index = 5'($urandom);
    ho_data = {$urandom, $urandom};
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/count.hex"}, count_word);
    $readmemh({cases, "/sets.hex"}, sets);
    $readmemh({cases, "/errors.hex"}, expected);
    groups = int'(count_word[0]);
    if (groups < 2 || groups > MAX_GROUPS) begin
      $fatal(1, "bad group count %0d in %s", groups, cases);
    end
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    for (int g = 0; g < groups; g++) begin
      handoff(g);
    end
  end

  // SEARCH DRIVER
  // Group g % 4 == 0 starts with its column 0 step at the earliest cycle,
  // g % 4 == 1 starts START_AFTER_STEP cycles after the last step and
  // steps one cycle later, g % 4 == 2 starts alone and steps a few cycles
  // later, and g % 4 == 3 starts with its step at a random later cycle.
  task automatic step_column(input int j);
    while (cycle - last_step_cycle < STEP_SPACING) begin
      @(negedge clk);
    end
    search_column = j;
    ch_step = 1'b1;
    last_step_cycle = cycle;
    @(negedge clk);
    ch_step = 1'b0;
  endtask

  initial begin
    wait (reset_n);
    @(negedge clk);
    for (int g = 0; g < groups; g++) begin
      int gap;
      gap = (g % 4 == 1) ? START_AFTER_STEP : STEP_SPACING;
      while (!ch_ready || cycle - last_step_cycle < gap) begin
        @(negedge clk);
      end
      if (g % 4 == 3) begin
        repeat ($urandom_range(0, 7)) @(negedge clk);
      end
      if (cycle - last_step_cycle == gap) begin
        tight_swaps++;
      end
      ch_start = 1'b1;
      search_group = g;
      if (g % 4 == 0 || g % 4 == 3) begin
        step_column(0);
        ch_start = 1'b0;
      end else begin
        @(negedge clk);
        ch_start = 1'b0;
        if (g % 4 == 2) begin
          repeat ($urandom_range(0, 6)) @(negedge clk);
        end
        step_column(0);
      end
      for (int j = 1; j < COLUMNS; j++) begin
        if (g % 2 == 1) begin
          repeat ($urandom_range(0, 3)) @(negedge clk);
        end
        step_column(j);
      end
      search_done = g;
    end
  end

  // CHECK
  typedef struct {
    int cycle;
    int group;
    int column;
  } step_record_t;

  step_record_t pending[$];
  logic         start_seen = 1'b0;
  logic         last_seen = 1'b0;
  int           start_group = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n) begin
      pending.delete();
    end else begin
      if (ch_step) begin
        pending.push_back('{cycle, search_group, search_column});
      end

      if (ch_err_valid) begin
        if (pending.size() == 0) begin
          $display("ERROR: ch_err_valid with no step in flight at cycle %0d", cycle);
          errors++;
        end else begin
          step_record_t record;
          record = pending.pop_front();
          if (cycle - record.cycle != CHIEN_LATENCY) begin
            $display("ERROR: group %0d column %0d value after %0d cycles", record.group, record.column,
                     cycle - record.cycle);
            errors++;
          end
          if (ch_err !== expected[record.group * COLUMNS + record.column]) begin
            $display("ERROR: group %0d column %0d ch_err %016x, expected %016x", record.group, record.column,
                     ch_err, expected[record.group * COLUMNS + record.column]);
            errors++;
          end
          checked++;
        end
      end

      // handshake
      if (ho_valid && !set_free) begin
        $display("ERROR: handoff write while the idle set is not free at cycle %0d", cycle);
        errors++;
      end
      if (ch_start && !ch_ready) begin
        $display("ERROR: ch_start with no ready set at cycle %0d", cycle);
        errors++;
      end
      if (last_seen && !(ch_ready && !set_free)) begin
        $display("ERROR: set not ready after ho_last at cycle %0d", cycle);
        errors++;
      end
      if (start_seen) begin
        if (ch_ready || !set_free) begin
          $display("ERROR: set still ready after ch_start at cycle %0d", cycle);
          errors++;
        end
        if (ch_uncorrectable !== sets[start_group * SET_LINES + WORDS][0]) begin
          $display("ERROR: group %0d ch_uncorrectable %b", start_group, ch_uncorrectable);
          errors++;
        end
      end
      last_seen <= ho_valid && ho_last;
      start_seen <= ch_start;
      if (ch_start) begin
        start_group <= search_group;
      end
    end
  end

  // END
  initial begin
    wait (reset_n);
    wait (search_done == groups - 1);
    repeat (CHIEN_LATENCY + 3) @(negedge clk);
    if (checked != groups * COLUMNS) begin
      $display("ERROR: %0d columns checked, expected %0d", checked, groups * COLUMNS);
      errors++;
    end
    $display("tb_rsd_chien: %0d groups, %0d columns, %0d tight swaps, %0d errors", groups, checked,
             tight_swaps, errors);
    if (errors != 0) begin
      $fatal(1, "tb_rsd_chien failed");
    end
    $display("PASS tb_rsd_chien");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_rsd_chien timed out");
  end

endmodule
