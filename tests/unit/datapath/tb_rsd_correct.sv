module tb_rsd_correct;

  localparam int COLUMNS = 255;
  localparam int GROUP_BYTES = 2040;
  localparam int WORDS = 28;
  localparam int SET_LINES = 30;
  localparam int MAX_GROUPS = 32;
  localparam int FIFO_DEPTH = 8;
  localparam int STEP_SPACING = 5;
  localparam real CORE_PERIOD = 7.299;
  localparam real COLUMN_TIME = 40.0;       // four rx_clk cycles
  localparam int STALL_GROUP = 3;
  localparam int STALL_CYCLES = 400;
  localparam int FAST_GROUP = 0;
  localparam int BOUNDARY_GROUP = 6;        // its drain ends with a full FIFO
  localparam int BOUNDARY_STALL = 200;

  // CASES
  string       cases = "tests/cases/datapath";
  logic [31:0] count_word [1];
  logic [63:0] sets       [MAX_GROUPS * SET_LINES];
  logic [7:0]  received   [MAX_GROUPS * GROUP_BYTES];
  logic [7:0]  corrected  [MAX_GROUPS * GROUP_BYTES];
  int          groups;
  int          errors = 0;
  int          cycle = 0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = !clk;

  // DUT
  logic        ho_valid = 1'b0;
  logic [4:0]  ho_index = '0;
  logic [63:0] ho_data = '0;
  logic        ho_last = 1'b0;
  logic        ho_uncorrectable = 1'b0;
  logic        set_free;
  logic        ch_ready;
  logic        ch_start;
  logic        ch_step;
  logic        ch_err_valid;
  logic [63:0] ch_err;
  logic        ch_uncorrectable;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        rd_valid = 1'b0;
  logic [63:0] rd_data = '0;
  logic [3:0]  of_free = 4'(FIFO_DEPTH);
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

  rsd_correct dut (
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

  // HANDOFF DRIVER
  // Every set is written as soon as the idle set is free, except set 5,
  // which comes 300 cycles after the previous drain has ended.
  int drained = 0;                  // groups whose drain_done was seen
  int write_column = 0;
  int read_column = 0;

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/count.hex"}, count_word);
    $readmemh({cases, "/sets.hex"}, sets);
    $readmemh({cases, "/received.hex"}, received);
    $readmemh({cases, "/output.hex"}, corrected);
    groups = int'(count_word[0]);
    if (groups <= BOUNDARY_GROUP + 1 || groups > MAX_GROUPS) begin
      $fatal(1, "bad group count %0d in %s", groups, cases);
    end
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    for (int g = 0; g < groups; g++) begin
      while (!set_free) begin
        @(negedge clk);
      end
      if (g == 5) begin
        while (drained < g) begin
          @(negedge clk);
        end
        repeat (300) @(negedge clk);
      end
      for (int w = 0; w < WORDS; w++) begin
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
    end
  end

  // BUFFER MODEL
  // The drain buffer holds group `drained`; data comes four cycles after rd_en.
  logic [2:0]  read_valid_pipe = '0;
  logic [63:0] read_data_pipe [3];

  always @(posedge clk) begin
    logic [63:0] word;
    for (int l = 0; l < 8; l++) begin
      word[8 * l +: 8] = received[drained * GROUP_BYTES + 8 * int'(rd_addr) + l];
    end
    read_valid_pipe <= {read_valid_pipe[1:0], rd_en === 1'b1};
    read_data_pipe[0] <= word;
    read_data_pipe[1] <= read_data_pipe[0];
    read_data_pipe[2] <= read_data_pipe[1];
    rd_valid <= read_valid_pipe[2];
    rd_data <= read_data_pipe[2];
  end

  // OUTPUT FIFO STUB
  // of_free is registered from the count, so it counts a write two cycles
  // after of_wr. The reader takes one column per 40 ns, runs every cycle for
  // FAST_GROUP and stops for STALL_CYCLES in the middle of STALL_GROUP. It
  // stops again once the rest of BOUNDARY_GROUP just fills the FIFO, so the
  // next group starts with no free entry.
  int  fifo_count = 0;
  int  fifo_peak = 0;
  real reader_time = 0.0;
  int  stall_left = 0;
  logic stall_done = 1'b0;
  logic boundary_done = 1'b0;

  always @(posedge clk) begin
    int count;
    logic pop;
    count = fifo_count;
    reader_time = reader_time + CORE_PERIOD;
    pop = 1'b0;
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
    end else if (drained == FAST_GROUP) begin
      pop = count > 0;
    end else if (reader_time >= COLUMN_TIME) begin
      reader_time = reader_time - COLUMN_TIME;
      pop = count > 0;
    end
    if (drained == STALL_GROUP && write_column == 100 && !stall_done) begin
      stall_left = STALL_CYCLES;
      stall_done = 1'b1;
    end
    if (drained == BOUNDARY_GROUP && !boundary_done && fifo_count + COLUMNS - write_column == FIFO_DEPTH) begin
      stall_left = BOUNDARY_STALL;
      boundary_done = 1'b1;
    end
    if (pop) begin
      count = count - 1;
    end
    if (of_wr === 1'b1) begin
      if (count >= FIFO_DEPTH) begin
        $display("ERROR: output FIFO overflow at cycle %0d", cycle);
        errors++;
      end
      count = count + 1;
    end
    if (count > fifo_peak) begin
      fifo_peak = count;
    end
    of_free <= 4'(FIFO_DEPTH - fifo_count);
    fifo_count <= count;
  end

  // CHECK
  int   byte_total = 0;
  int   bytes_expected;
  int   last_step = -100;
  int   last_write = -100;
  int   start_cycle = 0;
  int   fast_cycles = 0;
  int   min_spacing = 1000;
  logic draining_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n) begin
      if (ch_step) begin
        if (cycle - last_step < STEP_SPACING) begin
          $display("ERROR: ch_step %0d cycles after the previous one at cycle %0d", cycle - last_step, cycle);
          errors++;
        end
        if (cycle - last_step < min_spacing) begin
          min_spacing = cycle - last_step;
        end
        last_step <= cycle;
      end
      if (rd_valid !== ch_err_valid) begin
        $display("ERROR: rd_valid %b and ch_err_valid %b at cycle %0d", rd_valid, ch_err_valid, cycle);
        errors++;
      end
      if (ch_start && (draining_before || !draining)) begin
        $display("ERROR: ch_start at cycle %0d with draining %b before and %b now", cycle, draining_before,
                 draining);
        errors++;
      end
      draining_before <= draining;
      if (ch_start) begin
        start_cycle <= cycle;
      end

      if (rd_en) begin
        if (int'(rd_addr) != read_column) begin
          $display("ERROR: group %0d read of column %0d, expected %0d", drained, rd_addr, read_column);
          errors++;
        end
        read_column <= read_column + 1;
      end

      if (bytes_corrected_valid !== of_wr) begin
        $display("ERROR: bytes_corrected_valid %b with of_wr %b at cycle %0d", bytes_corrected_valid, of_wr, cycle);
        errors++;
      end

      if (of_wr) begin
        logic [65:0] want;
        if (!draining || write_column >= COLUMNS) begin
          $display("ERROR: write of column %0d outside a drain at cycle %0d", write_column, cycle);
          errors++;
        end
        for (int l = 0; l < 8; l++) begin
          want[8 * l +: 8] = corrected[drained * GROUP_BYTES + 8 * write_column + l];
        end
        want[64] = sets[drained * SET_LINES + WORDS][0];
        want[65] = write_column == 0;
        if (of_data !== want) begin
          $display("ERROR: group %0d column %0d of_data %017x, expected %017x", drained, write_column, of_data, want);
          errors++;
        end
        byte_total <= byte_total + int'(bytes_corrected_inc);
        write_column <= write_column + 1;
        last_write <= cycle;
      end

      if (drain_done) begin
        bytes_expected = int'(sets[drained * SET_LINES + WORDS + 1]);
        if (write_column != COLUMNS || cycle - last_write != 1) begin
          $display("ERROR: group %0d drain_done after %0d columns, %0d cycles after the last write", drained,
                   write_column, cycle - last_write);
          errors++;
        end
        if (byte_total != bytes_expected) begin
          $display("ERROR: group %0d corrected %0d bytes, expected %0d", drained, byte_total, bytes_expected);
          errors++;
        end
        if (drained == FAST_GROUP) begin
          fast_cycles = cycle - start_cycle;
        end
        write_column <= 0;
        read_column <= 0;
        byte_total <= 0;
        drained <= drained + 1;
      end
    end
  end

  // END
  initial begin
    wait (reset_n);
    wait (drained == groups);
    repeat (10) @(negedge clk);
    if (ch_step || rd_en || of_wr || draining) begin
      $display("ERROR: drain activity after the last group");
      errors++;
    end
    if (fast_cycles > COLUMNS * STEP_SPACING + 12) begin
      $display("ERROR: unthrottled drain took %0d cycles", fast_cycles);
      errors++;
    end
    if (fifo_peak != FIFO_DEPTH) begin
      $display("ERROR: the output FIFO peaked at %0d entries, never full", fifo_peak);
      errors++;
    end
    $display("tb_rsd_correct: %0d groups, unthrottled drain %0d cycles, FIFO peak %0d, step spacing %0d, %0d errors",
             groups, fast_cycles, fifo_peak, min_spacing, errors);
    if (errors != 0) begin
      $fatal(1, "tb_rsd_correct failed");
    end
    $display("PASS tb_rsd_correct");
    $finish;
  end

  initial begin
    #30ms;
    $fatal(1, "tb_rsd_correct timed out");
  end

endmodule
