// Dual-clock FIFO testbench: random traffic in both clock orders with a random phase.
`timescale 1ns / 1ps

module tb_rsd_async_fifo;

  localparam int WIDTH = 16;
  localparam int WORDS = 4000;

  int errors = 0;
  int checks = 0;
  int seed = 1;

  // CLOCKS
  // Side 0 writes at 7.299 ns and reads at 10 ns, side 1 the other way.
  logic fast_clk = 1'b0;
  logic slow_clk = 1'b0;
  logic reset_n = 1'b0;
  realtime phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase = ($urandom(seed) % 7299) / 1000.0;
    $display("seed %0d, slow clock phase %0.3f ns", seed, phase);
    #(phase);
    forever #5.0 slow_clk = ~slow_clk;
  end

  always #3.6495 fast_clk = ~fast_clk;

  // DEVICES
  logic [1:0]       write_en;
  logic [WIDTH-1:0] write_data [2];
  logic [3:0]       write_free [2];
  logic [1:0]       read_en;
  logic [WIDTH-1:0] read_data [2];
  logic [1:0]       read_empty;
  logic [3:0]       read_count [2];
  logic [1:0]       write_clk;
  logic [1:0]       read_clk;

  assign write_clk = {slow_clk, fast_clk};
  assign read_clk = {fast_clk, slow_clk};

  for (genvar s = 0; s < 2; s++) begin : side
    rsd_async_fifo #(
      .WIDTH (WIDTH)
    ) u_fifo (
      .write_clk     (write_clk[s]),
      .write_reset_n (reset_n),
      .write_en      (write_en[s]),
      .write_data    (write_data[s]),
      .write_free    (write_free[s]),
      .read_clk      (read_clk[s]),
      .read_reset_n  (reset_n),
      .read_en       (read_en[s]),
      .read_data     (read_data[s]),
      .read_empty    (read_empty[s]),
      .read_count    (read_count[s]),
      .test_mode     (1'b0)
    );
  end

  // SCOREBOARD
  int written [2] = '{0, 0};
  int popped [2] = '{0, 0};
  int peak [2] = '{0, 0};
  int mode = 0;  // 0 random, 1 writer flat out, 2 reader stalled, 3 single words
  int words_limit = WORDS;
  realtime write_times [2][$];
  realtime read_period [2] = '{10.0, 7.299};
  realtime slowest [2] = '{0.0, 0.0};

  function automatic logic [WIDTH-1:0] word(int s, int n);
    return WIDTH'((n * 40503 + s * 7919 + 12345) & 16'hFFFF);
  endfunction

  for (genvar s = 0; s < 2; s++) begin : agent
    // COUNTS
    // Taken at the sampling edges, so that either side's checks see the
    // other side's transfers as soon as they happen.
    always @(posedge write_clk[s]) begin
      if (reset_n && write_en[s]) begin
        written[s]++;
        write_times[s].push_back($realtime);
      end
    end

    // A lone word written at time w is seen by the second read edge after w
    // and popped at the third, so it must leave within three read periods.
    always @(posedge read_clk[s]) begin
      if (reset_n && read_en[s] && !read_empty[s]) begin
        realtime delay;
        popped[s]++;
        delay = $realtime - write_times[s].pop_front();
        if (mode == 3) begin
          slowest[s] = (delay > slowest[s]) ? delay : slowest[s];
          checks++;
          if (delay > 3.0 * read_period[s] + 0.001) begin
            errors++;
            $display("ERROR side %0d: word %0d took %0.3f ns to leave", s, popped[s], delay);
          end
        end
      end
    end

    // WRITER
    // Inputs change on the falling edge, away from the sampling edge.
    initial begin
      write_en[s] = 1'b0;
      write_data[s] = '0;
      forever begin
        @(negedge write_clk[s]);
        if (!reset_n) begin
          continue;
        end
        // Free entries seen now may never exceed the real room.
        checks++;
        if (int'(write_free[s]) > 8 - (written[s] - popped[s])) begin
          errors++;
          $display("ERROR side %0d: write_free %0d with %0d entries held", s, write_free[s], written[s] - popped[s]);
        end
        if (written[s] - popped[s] > peak[s]) begin
          peak[s] = written[s] - popped[s];
        end
        write_en[s] = 1'b0;
        if (written[s] < words_limit && write_free[s] != 4'd0 && (mode == 1 || mode == 2 || (mode == 0 && ($urandom % 4) != 0)
            || (mode == 3 && written[s] == popped[s] && ($urandom % 8) == 0))) begin
          write_en[s] = 1'b1;
          write_data[s] = word(s, written[s]);
        end
      end
    end

    // READER
    initial begin
      read_en[s] = 1'b0;
      forever begin
        @(negedge read_clk[s]);
        if (!reset_n) begin
          continue;
        end
        checks++;
        if (int'(read_count[s]) > written[s] - popped[s]) begin
          errors++;
          $display("ERROR side %0d: read_count %0d with %0d entries held", s, read_count[s], written[s] - popped[s]);
        end
        if (!read_empty[s]) begin
          checks++;
          if (written[s] == popped[s]) begin
            errors++;
            $display("ERROR side %0d: not empty with nothing held", s);
          end else if (read_data[s] !== word(s, popped[s])) begin
            errors++;
            $display("ERROR side %0d: word %0d read %h, expected %h", s, popped[s], read_data[s], word(s, popped[s]));
          end
        end
        read_en[s] = (mode == 2) ? 1'b0 : ((mode == 0) ? 1'(($urandom % 3) != 0) : 1'b1);
      end
    end
  end

  // SEQUENCE
  initial begin
    #23.1;
    reset_n = 1'b1;
    wait (written[0] >= WORDS / 4 && written[1] >= WORDS / 4);
    mode = 2;
    #500;
    for (int s = 0; s < 2; s++) begin
      checks++;
      if (written[s] - popped[s] != 8) begin
        errors++;
        $display("ERROR side %0d: stalled reader left %0d entries, expected a full FIFO", s, written[s] - popped[s]);
      end
    end
    mode = 1;
    words_limit = WORDS - 100;
    wait (written[0] == words_limit && written[1] == words_limit);
    #300;
    mode = 3;
    words_limit = WORDS;
    wait (written[0] == WORDS && written[1] == WORDS);
    #300;
    for (int s = 0; s < 2; s++) begin
      checks++;
      if (popped[s] != WORDS || !read_empty[s] || write_free[s] != 4'd8 || read_count[s] != 4'd0) begin
        errors++;
        $display("ERROR side %0d: %0d of %0d words read, empty %b, free %0d, count %0d",
                 s, popped[s], WORDS, read_empty[s], write_free[s], read_count[s]);
      end
      $display("side %0d: %0d words through, peak occupancy %0d, lone words out within %0.3f ns", s, popped[s], peak[s],
               slowest[s]);
    end
    $display("tb_rsd_async_fifo: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "tb_rsd_async_fifo failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_rsd_async_fifo timed out");
  end

endmodule
