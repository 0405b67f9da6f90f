// Wrapper testbench: each kit cell and macro seen through its wrapper's ports.
`timescale 1ns / 1ps

module tb_rsd_wrappers;

  int errors = 0;
  int checks = 0;

  task automatic check(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("ERROR %0t: %s is %h, expected %h", $realtime, what, seen, expected);
    end
  endtask

  logic clk = 1'b0;
  logic other_clk = 1'b0;

  always #5.0 clk = ~clk;
  always #3.0 other_clk = ~other_clk;

  // SYNCHRONIZER
  logic       reset_n = 1'b1;
  logic [2:0] sync_d = 3'b000;
  logic [2:0] sync_q;

  rsd_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (sync_d),
    .q       (sync_q)
  );

  // CLOCK GATE AND MUX
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic select = 1'b0;
  logic clk_out;
  int   gated_edges = 0;

  rsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  rsd_clock_mux u_mux (
    .clk0    (clk),
    .clk1    (other_clk),
    .select  (select),
    .clk_out (clk_out)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // PADS
  logic pad_level = 1'b0;
  wire  pad_in_core;
  wire  pad_out_pad;
  wire  pad_wire;

  assign pad_wire = pad_level;

  rsd_pad_in u_pad_in (
    .pad  (pad_wire),
    .core (pad_in_core)
  );

  rsd_pad_out u_pad_out (
    .core (pad_level),
    .pad  (pad_out_pad)
  );

  // SRAM
  logic        sram_enable = 1'b0;
  logic        sram_write = 1'b0;
  logic        sram_read = 1'b0;
  logic [7:0]  sram_addr = '0;
  logic [31:0] sram_wdata = '0;
  logic [31:0] sram_rdata;

  rsd_sram_256x32 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .read   (sram_read),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  task automatic sram_access(logic write, logic read, logic [7:0] addr, logic [31:0] data);
    @(negedge clk);
    sram_enable = write | read;
    sram_write = write;
    sram_read = read;
    sram_addr = addr;
    sram_wdata = data;
    @(negedge clk);
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_read = 1'b0;
  endtask

  // SEQUENCE
  // The reset falls before the first clock edge and must act at once.
  initial begin
    #0.5;
    reset_n = 1'b0;
    #0.5;
    check("sync q in reset", 32'(sync_q), 32'h5);
    @(negedge clk);
    reset_n = 1'b1;
    sync_d = 3'b010;
    @(negedge clk);
    check("sync q after one edge", 32'(sync_q), 32'h5);
    @(negedge clk);
    check("sync q after two edges", 32'(sync_q), 32'h2);

    // Gate closed, then open for five cycles, then forced by test_enable.
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check("gated edges while closed", 32'(gated_edges), 32'd0);
    enable = 1'b1;
    repeat (5) @(negedge clk);
    enable = 1'b0;
    repeat (3) @(negedge clk);
    check("gated edges while open", 32'(gated_edges), 32'd5);
    test_enable = 1'b1;
    repeat (4) @(negedge clk);
    test_enable = 1'b0;
    check("gated edges with test_enable", 32'(gated_edges), 32'd9);

    // An enable change while the clock is high must wait for the low phase.
    @(posedge clk);
    #1.0;
    enable = 1'b1;
    #1.0;
    check("gated clock mid-phase", 32'(gated_clk), 32'd0);
    @(negedge clk);
    enable = 1'b0;

    #0.5;
    check("mux select 0", 32'(clk_out), 32'(clk));
    select = 1'b1;
    #0.5;
    check("mux select 1", 32'(clk_out), 32'(other_clk));

    pad_level = 1'b1;
    #1.0;
    check("input pad", 32'(pad_in_core), 32'd1);
    check("output pad", 32'(pad_out_pad), 32'd1);
    pad_level = 1'b0;
    #1.0;
    check("input pad", 32'(pad_in_core), 32'd0);
    check("output pad", 32'(pad_out_pad), 32'd0);

    sram_access(1'b1, 1'b0, 8'd3, 32'hA5C3_0F17);
    sram_access(1'b1, 1'b0, 8'd200, 32'h1234_5678);
    sram_access(1'b0, 1'b1, 8'd3, '0);
    check("sram read 3", sram_rdata, 32'hA5C3_0F17);
    sram_access(1'b0, 1'b0, 8'd200, '0);
    check("sram output held", sram_rdata, 32'hA5C3_0F17);
    sram_access(1'b0, 1'b1, 8'd200, '0);
    check("sram read 200", sram_rdata, 32'h1234_5678);

    $display("tb_rsd_wrappers: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "tb_rsd_wrappers failed");
    end
    $finish;
  end

endmodule
