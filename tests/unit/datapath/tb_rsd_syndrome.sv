module tb_rsd_syndrome;

  localparam int GROUP_BYTES = 2040;
  localparam int TRANSFERS = 1020;
  localparam int MAX_GROUPS = 32;

  // CASES
  string      cases = "tests/cases/datapath";
  logic [31:0] count_word [1];
  logic [7:0]  received   [MAX_GROUPS * GROUP_BYTES];
  logic [7:0]  expected   [MAX_GROUPS * 128];
  int          groups;
  int          errors = 0;
  int          snapshots = 0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #3.6495 clk = !clk;

  // DUT
  logic          xfer_valid = 1'b0;
  logic [15:0]   xfer_data = '0;
  logic [1:0]    xfer_quarter = '0;
  logic          xfer_first_col = 1'b0;
  logic          xfer_last = 1'b0;
  logic          snap_valid;
  logic [1023:0] snap_syn;

  rsd_syndrome dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (1'b0),
    .xfer_valid     (xfer_valid),
    .xfer_data      (xfer_data),
    .xfer_quarter   (xfer_quarter),
    .xfer_first_col (xfer_first_col),
    .xfer_last      (xfer_last),
    .snap_valid     (snap_valid),
    .snap_syn       (snap_syn)
  );

  // STIMULUS
  // Even groups come with no bubble and follow the previous group with no
  // gap. Odd groups carry random bubbles and a random gap after them.
  int back_to_back = 0;

  task automatic send_group(input int g);
    for (int t = 0; t < TRANSFERS; t++) begin
      if (g % 2 == 1 && t > 0) begin
        while ($urandom_range(0, 3) == 0) begin
          @(negedge clk);
          xfer_valid = 1'b0;
          xfer_data = 16'($urandom);
          xfer_first_col = 1'($urandom);
          xfer_last = 1'b0;
        end
      end
      @(negedge clk);
      xfer_valid = 1'b1;
      xfer_data = {received[g * GROUP_BYTES + 2 * t + 1], received[g * GROUP_BYTES + 2 * t]};
      xfer_quarter = 2'(t % 4);
      xfer_first_col = t < 4;
      xfer_last = t == TRANSFERS - 1;
    end
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/count.hex"}, count_word);
    $readmemh({cases, "/received.hex"}, received);
    $readmemh({cases, "/syndromes.hex"}, expected);
    groups = int'(count_word[0]);
    if (groups < 2 || groups > MAX_GROUPS) begin
      $fatal(1, "bad group count %0d in %s", groups, cases);
    end

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int g = 0; g < groups; g++) begin
      send_group(g);
      if (g % 2 == 1) begin
        repeat ($urandom_range(0, 5)) begin
          @(negedge clk);
          xfer_valid = 1'b0;
        end
      end else if (g + 1 < groups) begin
        back_to_back++;
      end
    end
    @(negedge clk);
    xfer_valid = 1'b0;
    xfer_last = 1'b0;
    repeat (5) @(negedge clk);

    if (snapshots != groups) begin
      $display("ERROR: %0d snapshots for %0d groups", snapshots, groups);
      errors++;
    end
    $display("tb_rsd_syndrome: %0d groups, %0d back to back, %0d errors", groups, back_to_back, errors);
    if (errors != 0) begin
      $fatal(1, "tb_rsd_syndrome failed");
    end
    $display("PASS tb_rsd_syndrome");
    $finish;
  end

  // CHECK
  always @(posedge clk) begin
    if (reset_n && snap_valid) begin
      for (int s = 0; s < 128; s++) begin
        if (snap_syn[8 * s +: 8] !== expected[snapshots * 128 + s]) begin
          $display("ERROR: group %0d S(%0d,%0d) is %02x, expected %02x", snapshots, s / 16, s % 16,
                   snap_syn[8 * s +: 8], expected[snapshots * 128 + s]);
          errors++;
        end
      end
      snapshots++;
    end
  end

endmodule
