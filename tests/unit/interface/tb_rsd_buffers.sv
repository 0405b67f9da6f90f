// Buffer testbench: rotation, read latency and data through the SRAM models.
`timescale 1ns / 1ps

module tb_rsd_buffers;

  int errors = 0;
  int checks = 0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #3.6495 clk = ~clk;

  // DEVICE
  logic        wr_en = 1'b0;
  logic        wr_half = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        grp_commit = 1'b0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic        drain_done = 1'b0;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        busy;
  logic        test_mode = 1'b0;

  rsd_buffers u_buffers (.*);

  function automatic logic [31:0] word(int group_index, int column, int half);
    return 32'((group_index * 32'h9E3779B1) ^ (column * 32'h85EBCA77) ^ (half * 32'hC2B2AE3D) ^ 32'h5A5A0F0F);
  endfunction

  // Inputs change 1 ns after the falling edge, so that the checks at the
  // falling edge see the previous cycle's values.

  // FILL
  // One word every second cycle, as the receive port writes them: half A in
  // the cycle of quarter 1, half B in that of quarter 3.
  task automatic fill(int group_index, int columns = 255, bit commit = 1'b1);
    for (int c = 0; c < columns; c++) begin
      for (int half = 0; half < 2; half++) begin
        @(negedge clk);
        #1.0;
        wr_en = 1'b1;
        wr_half = 1'(half);
        wr_addr = 8'(c);
        wr_data = word(group_index, c, half);
        grp_commit = commit && (c == 254) && (half == 1);
        @(negedge clk);
        #1.0;
        wr_en = 1'b0;
        wr_data = 32'hXXXXXXXX;
        grp_commit = 1'b0;
      end
    end
  endtask

  // DRAIN
  // One column every five cycles, then drain_done in the cycle after the
  // last read.
  typedef struct {
    longint      due;
    logic [63:0] data;
  } read_t;

  read_t  pending_reads[$];
  longint cycle = 0;
  int     reads_checked = 0;

  task automatic drain(int group_index);
    for (int c = 0; c < 255; c++) begin
      @(negedge clk);
      #1.0;
      rd_en = 1'b1;
      rd_addr = 8'(c);
      pending_reads.push_back('{due: cycle + 4, data: {word(group_index, c, 1), word(group_index, c, 0)}});
      @(negedge clk);
      #1.0;
      rd_en = 1'b0;
      drain_done = (c == 254);
      @(negedge clk);
      #1.0;
      drain_done = 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  // READ CHECK
  // Cycles are counted at the falling edge. A read set after falling edge n
  // is sampled at the next rising edge, and its data must be seen at falling
  // edge n + 4.
  int busy_groups = 0;

  always @(negedge clk) begin
    cycle++;
    if (reset_n) begin
      bit due;
      // busy follows the commits and drain_done pulses sampled at the last
      // rising edge.
      busy_groups += int'(grp_commit) - int'(drain_done);
      checks++;
      if (busy !== (busy_groups != 0)) begin
        errors++;
        $display("ERROR cycle %0d: busy %b with %0d groups committed", cycle, busy, busy_groups);
      end
      due = (pending_reads.size() != 0) && (pending_reads[0].due == cycle);
      checks++;
      if (rd_valid !== due) begin
        errors++;
        $display("ERROR cycle %0d: rd_valid %b, expected %b", cycle, rd_valid, due);
      end
      if (due) begin
        read_t item;
        item = pending_reads.pop_front();
        reads_checked++;
        checks++;
        if (rd_data !== item.data) begin
          errors++;
          $display("ERROR cycle %0d: rd_data %h, expected %h", cycle, rd_data, item.data);
        end
      end
    end
  end

  // WRITE PRIORITY
  // The schedule never lets a write and a read meet on one SRAM, and the
  // design's assertions say so. With them off for a few cycles, a meeting
  // must do the write and skip the read of that SRAM, whose output keeps
  // the word it read last.
  task automatic access(logic write, logic half, logic [7:0] waddr, logic [31:0] data, logic read,
                        logic [7:0] raddr, logic [63:0] expected);
    @(negedge clk);
    #1.0;
    wr_en = write;
    wr_half = half;
    wr_addr = waddr;
    wr_data = data;
    rd_en = read;
    rd_addr = raddr;
    if (read) begin
      pending_reads.push_back('{due: cycle + 4, data: expected});
    end
    @(negedge clk);
    #1.0;
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic write_priority();
    $assertoff(0, tb_rsd_buffers.u_buffers);
    access(1'b1, 1'b0, 8'd5, 32'hA0000005, 1'b0, 8'd0, '0);
    access(1'b1, 1'b1, 8'd5, 32'hB0000005, 1'b0, 8'd0, '0);
    access(1'b1, 1'b0, 8'd7, 32'hA0000007, 1'b0, 8'd0, '0);
    access(1'b1, 1'b1, 8'd7, 32'hB0000007, 1'b0, 8'd0, '0);
    access(1'b0, 1'b0, 8'd0, '0, 1'b1, 8'd5, 64'hB0000005_A0000005);
    access(1'b1, 1'b0, 8'd6, 32'hA0000006, 1'b1, 8'd7, 64'hB0000007_A0000005);
    access(1'b0, 1'b0, 8'd0, '0, 1'b1, 8'd7, 64'hB0000007_A0000007);
    access(1'b1, 1'b1, 8'd6, 32'hB0000006, 1'b0, 8'd0, '0);
    access(1'b0, 1'b0, 8'd0, '0, 1'b1, 8'd6, 64'hB0000006_A0000006);
    $asserton(0, tb_rsd_buffers.u_buffers);
  endtask

  // SEQUENCE
  initial begin
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    write_priority();

    // Buffers 0, 1, 2 in turn, each filled while the previous one drains.
    fill(0);
    fork
      fill(1);
      drain(0);
    join
    fork
      fill(2);
      drain(1);
    join

    // A dropped group leaves its buffer to the next one, which writes over it.
    fork
      begin
        fill(103, 100, 1'b0);
        fill(3);
      end
      drain(2);
    join

    // Two committed groups waiting, then both drained while a third fills.
    fill(4);
    fork
      fill(5);
      drain(3);
    join
    fork
      fill(6);
      drain(4);
    join
    drain(5);
    drain(6);

    repeat (10) @(negedge clk);
    checks++;
    if (pending_reads.size() != 0 || reads_checked != 7 * 255 + 4) begin
      errors++;
      $display("ERROR: %0d reads checked, %0d still due", reads_checked, pending_reads.size());
    end
    $display("reads checked %0d, all at four cycles", reads_checked);
    $display("tb_rsd_buffers: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "tb_rsd_buffers failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "tb_rsd_buffers timed out");
  end

endmodule
