// Chip smoke test: one clean group and one group with errors through the pads.
`timescale 1ns / 1ps

`ifndef RSD_GF_MULTS
`define RSD_GF_MULTS 16
`endif

module tb_rsd_chip_smoke;

  localparam int      GROUPS = 2;                // distinct groups in the case files
  localparam int      SENT = 3;                  // the clean group is sent again after a soft reset
  localparam int      GROUP_BYTES = 2040;
  localparam int      TRANSFERS = 1020;
  localparam int      LATENCY = 2056;
  localparam int      META_WORDS = 8;
  localparam realtime RX_PERIOD = 10ns;
  localparam realtime CORE_PERIOD = 7.299ns;
  localparam realtime INPUT_DELAY = 2ns;

  // PINS
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_sog = 1'b0;
  logic        rx_clk = 1'b0;
  logic        scan_en = 1'b0;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_sog;
  wire         tx_uncorrectable;
  wire         tx_clk;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  wire         irq;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;

  rsd_chip dut (
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .rx_sog           (rx_sog),
    .rx_clk           (rx_clk),
    .scan_en          (scan_en),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_sog           (tx_sog),
    .tx_uncorrectable (tx_uncorrectable),
    .tx_clk           (tx_clk),
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .irq              (irq),
    .spi_sclk         (spi_sclk),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso)
  );

  // CLOCKS
  initial begin
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end

  initial begin
    #1.37ns;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  // CASES
  logic [7:0]  group_in[GROUPS * GROUP_BYTES];
  logic [7:0]  group_out[GROUPS * GROUP_BYTES];
  logic [31:0] meta[1 + GROUPS * META_WORDS];

  string cases = "tests/cases";

  // A missing file only warns in $readmemh and leaves the arrays at their
  // initial values, so every case file is opened first.
  function automatic string case_file(input string kind);
    string name;
    int handle;
    name = {cases, "/chip_smoke.", kind, ".hex"};
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $fatal(1, "case file %s not found (set +cases)", name);
    end
    $fclose(handle);
    return name;
  endfunction

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh(case_file("in"), group_in);
    $readmemh(case_file("out"), group_out);
    $readmemh(case_file("meta"), meta);
    if (meta[0] !== GROUPS) begin
      $fatal(1, "bad group count %0d in %s", meta[0], cases);
    end
  end

  function automatic logic [31:0] meta_word(input int group, input int index);
    return meta[1 + group * META_WORDS + index];
  endfunction

  // CHECKS
  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // PORT MONITOR
  // Inputs are sampled and outputs checked at the same rising edge of
  // rx_clk, counted from the first edge.
  int edge_count = 0;
  int sog_edge[SENT];
  int sog_seen = 0;
  int sent_groups = 0;
  int sent_transfer = -1;
  int tx_clk_edges = 0;
  int bad_transfers = 0;

  always @(posedge tx_clk) begin
    tx_clk_edges++;
  end

  always @(posedge rx_clk) begin
    edge_count++;
    if (rx_valid === 1'b1 && rx_sog === 1'b1) begin
      sog_edge[sog_seen] = edge_count;
      sog_seen++;
    end

    if (rst_n === 1'b1) begin
      if ($isunknown({tx_data, tx_valid, tx_sog, tx_uncorrectable, irq, spi_miso})) begin
        failures++;
        $display("FAIL unknown output at %0t", $time);
      end
    end

    if (tx_sog === 1'b1) begin
      check(sent_transfer < 0, "tx_sog inside a group");
      check(sent_groups < SENT && sent_groups < sog_seen, "tx_sog for a group that was not received");
      if (sent_groups < sog_seen) begin
        check(edge_count - sog_edge[sent_groups] == LATENCY,
              $sformatf("group %0d latency %0d rx_clk cycles", sent_groups, edge_count - sog_edge[sent_groups]));
      end
      sent_transfer = 0;
    end

    if (sent_transfer >= 0) begin
      int group;
      int base;
      logic [15:0] expected;
      group = sent_groups % GROUPS;
      base = group * GROUP_BYTES + 2 * sent_transfer;
      expected = {group_out[base + 1], group_out[base]};
      check(tx_valid === 1'b1, $sformatf("tx_valid on transfer %0d of group %0d", sent_transfer, sent_groups));
      check(tx_uncorrectable === ((meta_word(group, 0) & 32'd1) != 0),
            $sformatf("tx_uncorrectable on transfer %0d of group %0d", sent_transfer, sent_groups));
      if (tx_data !== expected) begin
        bad_transfers++;
        if (bad_transfers <= 10) begin
          $display("FAIL group %0d transfer %0d: tx_data 0x%04x, expected 0x%04x", sent_groups, sent_transfer, tx_data, expected);
        end
      end
      sent_transfer++;
      if (sent_transfer == TRANSFERS) begin
        sent_transfer = -1;
        sent_groups++;
      end
    end else if (rst_n === 1'b1) begin
      check(tx_valid === 1'b0 && tx_data === '0 && tx_uncorrectable === 1'b0, "idle outputs between groups");
    end
  end

  // SPI HOST
  int cs_rise_edge;                              // rx_clk edges counted when spi_cs_n last rose

  task automatic spi_frame(input int edges, input logic [47:0] mosi_bits, output logic [47:0] miso_bits);
    miso_bits = '0;
    spi_mosi = mosi_bits[47];
    spi_cs_n = 1'b0;
    #30ns;
    for (int k = 1; k <= edges; k++) begin
      miso_bits[48 - k] = spi_miso;
      spi_sclk = 1'b1;
      #12ns;
      if (k < edges) begin
        spi_mosi = mosi_bits[47 - k];
      end
      #13ns;
      spi_sclk = 1'b0;
      #25ns;
    end
    spi_cs_n = 1'b1;
    cs_rise_edge = edge_count;
    spi_mosi = 1'b0;
    #60ns;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] miso_bits;
    spi_frame(40, {1'b0, address, data, 8'd0}, miso_bits);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] miso_bits;
    spi_frame(48, {1'b1, address, 40'd0}, miso_bits);
    check(miso_bits[47:32] == '0, "spi_miso low during command and turnaround");
    data = miso_bits[31:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== expected) begin
      failures++;
      $display("FAIL %s read 0x%08x, expected 0x%08x", name, data, expected);
    end else begin
      $display("%s = 0x%08x", name, data);
    end
  endtask

  // STIMULUS
  // drive_group puts transfer 0 of a case group on the pins so that it is
  // sampled at rx_clk edge first_edge.
  task automatic drive_group(input int group, input int first_edge);
    wait (edge_count == first_edge - 1);
    for (int t = 0; t < TRANSFERS; t++) begin
      #(INPUT_DELAY);
      rx_valid = 1'b1;
      rx_sog = (t == 0);
      rx_data = {group_in[group * GROUP_BYTES + 2 * t + 1], group_in[group * GROUP_BYTES + 2 * t]};
      @(posedge rx_clk);
    end
  endtask

  task automatic drive_idle();
    #(INPUT_DELAY);
    rx_valid = 1'b0;
    rx_sog = 1'b0;
    rx_data = '0;
  endtask

  int          solve_index;
  int          reset_edge;
  logic [31:0] peak;

  initial begin
    solve_index = (`RSD_GF_MULTS == 32) ? 3 : 2;
    if (`RSD_GF_MULTS != 16 && `RSD_GF_MULTS != 32) begin
      $fatal(1, "the model gives solve times for GF_MULTS 16 and 32 only");
    end

    // The first group's rx_sog at the 4th rx_clk edge after rst_n rises,
    // and the first SPI frame 3 core_clk cycles after it
    #103ns;
    check(tx_valid === 1'b0 && tx_sog === 1'b0 && tx_uncorrectable === 1'b0 && tx_data === '0, "outputs idle in reset");
    rst_n = 1'b1;
    reset_edge = edge_count;
    fork
      begin
        drive_group(0, reset_edge + 4);
        drive_group(1, reset_edge + 4 + TRANSFERS);
        drive_idle();
      end
      begin
        #(3 * CORE_PERIOD + 0.1ns);
        check(irq === 1'b0, "irq low after reset");
        expect_register(7'h00, 32'h5253_4432, "ID");
        spi_write(7'h04, 32'h1);
      end
    join

    wait (sent_groups == GROUPS);
    repeat (20) @(posedge rx_clk);
    check(tx_clk_edges > 0 && tx_clk_edges >= edge_count - 1, "tx_clk forwards rx_clk");

    // Counters and results over SPI
    peak = (meta_word(0, solve_index) > meta_word(1, solve_index)) ? meta_word(0, solve_index) : meta_word(1, solve_index);
    expect_register(7'h08, 32'd2, "GROUPS_RECEIVED");
    expect_register(7'h09, 32'd2, "GROUPS_SENT");
    expect_register(7'h0A, 32'd1, "GROUPS_CORRECTED");
    expect_register(7'h0B, 32'd0, "GROUPS_UNCORRECTABLE");
    expect_register(7'h0C, 32'd0, "GROUPS_FALLBACK");
    expect_register(7'h0D, meta_word(0, 4) + meta_word(1, 4), "BYTES_CORRECTED");
    expect_register(7'h0E, 32'd0, "FRAMING_ERRORS");
    expect_register(7'h0F, 32'd0, "UNDERRUNS");
    expect_register(7'h10, meta_word(1, 1), "LAST_RESULT");
    expect_register(7'h11, meta_word(1, solve_index), "SOLVE_LAST");
    expect_register(7'h12, peak, "SOLVE_PEAK");
    expect_register(7'h02, 32'h0, "STATUS");
    expect_register(7'h03, 32'h1, "INT_STATUS");
    check(irq === 1'b1, "irq high for GROUP_SENT");
    spi_write(7'h03, 32'h1);
    #100ns;
    check(irq === 1'b0, "irq low after GROUP_SENT is cleared");

    // Soft reset, then the clean group again with its rx_sog at the 12th
    // rx_clk edge after spi_cs_n rises on the frame that clears it
    spi_write(7'h01, 32'h3);
    spi_write(7'h01, 32'h1);
    drive_group(0, cs_rise_edge + 12);
    drive_idle();
    wait (sent_groups == SENT);
    repeat (20) @(posedge rx_clk);
    expect_register(7'h08, 32'd3, "GROUPS_RECEIVED after the soft reset");
    expect_register(7'h09, 32'd3, "GROUPS_SENT after the soft reset");
    expect_register(7'h10, meta_word(0, 1), "LAST_RESULT after the soft reset");
    expect_register(7'h11, meta_word(0, solve_index), "SOLVE_LAST after the soft reset");
    expect_register(7'h12, peak, "SOLVE_PEAK after the soft reset");
    check(bad_transfers == 0, $sformatf("%0d transfers differ from the model", bad_transfers));
    check(sog_seen == SENT, $sformatf("%0d groups sent in, %0d expected", sog_seen, SENT));

    if (failures == 0) begin
      $display("rsd_chip smoke: 1 passed, 0 failed");
    end else begin
      $display("rsd_chip smoke: 0 passed, 1 failed");
      $fatal(1, "rsd_chip smoke test failed with %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #300us;
    $fatal(1, "rsd_chip smoke test timed out with %0d of %0d groups sent", sent_groups, SENT);
  end

endmodule
