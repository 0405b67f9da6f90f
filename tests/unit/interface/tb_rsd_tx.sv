// Transmit port testbench: slot timing from the rx pad to the tx pad, with a stand-in filling the output FIFO.
`timescale 1ns / 1ps

module tb_rsd_tx;

  localparam int LATENCY = 2056;
  localparam int RELEASE_CYCLES = 1300;   // core cycles from commit to the first column write

  int errors = 0;
  int checks = 0;
  int seed = 1;

  // CLOCKS AND RESETS
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_reset_n;
  logic reset_n;
  realtime phase;

  always #5.0 rx_clk = ~rx_clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase = ($urandom(seed) % 7299) / 1000.0;
    $display("seed %0d, core_clk phase %0.3f ns", seed, phase);
    #(phase);
    forever #3.6495 core_clk = ~core_clk;
  end

  rsd_sync u_rx_reset_sync (
    .clk     (rx_clk),
    .reset_n (rst_n),
    .d       (1'b1),
    .q       (rx_reset_n)
  );

  rsd_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (rst_n),
    .d       (1'b1),
    .q       (reset_n)
  );

  // DEVICES
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_sog = 1'b0;
  logic        slot_claim;
  logic        slot_drop;
  logic        xfer_valid;
  logic [15:0] xfer_data;
  logic [1:0]  xfer_quarter;
  logic        xfer_first_col;
  logic        xfer_last;
  logic        wr_en;
  logic        wr_half;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        grp_start;
  logic        grp_commit;
  logic        grp_abort;
  logic        receiving;
  logic        of_wr = 1'b0;
  logic [65:0] of_data = '0;
  logic [3:0]  of_free;
  logic        underrun;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_sog;
  logic        tx_uncorrectable;
  logic        tx_clk;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_out = '0;

  rsd_rx u_rx (
    .control_enable (1'b1),
    .*
  );

  rsd_tx u_tx (.*);

  // MODEL
  typedef struct {
    logic        sog;
    logic        uncorrectable;
    logic [15:0] data;
  } output_t;

  output_t     expected_output[int];
  int          slot_source[int];       // first output edge to rx_sog edge
  int          hold_column[int];       // commit index to the column held back
  int          hold_delay[int];        // rx edges past that column's due edge
  int          slot_edge[int];         // commit index to its first output edge
  logic [15:0] group_data[1020];
  int          edge_index = 0;
  int          commits = 0;
  int          underruns_expected = 0;
  bit          model_in_group = 1'b0;
  int          model_index = 0;
  int          model_sog_edge = 0;

  function automatic logic uncorrectable_of(int commit_index);
    return (commit_index % 3) == 1;
  endfunction

  function automatic void model_commit();
    int first_edge;
    int sent;
    first_edge = model_sog_edge + LATENCY;
    slot_edge[commits] = first_edge;
    slot_source[first_edge] = model_sog_edge;
    sent = hold_column.exists(commits) ? 4 * hold_column[commits] : 1020;
    underruns_expected += int'(sent < 1020);
    for (int t = 0; t < sent; t++) begin
      output_t item;
      item.sog = (t == 0);
      item.uncorrectable = uncorrectable_of(commits);
      item.data = group_data[t];
      expected_output[first_edge + t] = item;
    end
    commits++;
  endfunction

  function automatic void model_beat(logic valid, logic sog, logic [15:0] data);
    if (valid && sog) begin
      model_in_group = 1'b1;
      model_index = 0;
      model_sog_edge = edge_index;
      group_data[0] = data;
    end else if (model_in_group && !valid) begin
      model_in_group = 1'b0;
    end else if (model_in_group) begin
      model_index++;
      group_data[model_index] = data;
      if (model_index == 1019) begin
        model_commit();
        model_in_group = 1'b0;
      end
    end
  endfunction

  // OUTPUT CHECK
  // The formatter samples at a rising edge what the pad registers launched
  // at the one before, read here 1 ns ahead of the edge. With test_mode high
  // at the launching edge, tx_data[7:0] carry scan_out as it stood at that
  // edge and the other outputs are low.
  int          latency_min = 1 << 30;
  int          latency_max = 0;
  int          slots_seen = 0;
  int          test_checks = 0;
  logic        seen_valid;
  logic        seen_sog;
  logic        seen_uncorrectable;
  logic [15:0] seen_data;
  logic        launched_test = 1'b0;
  logic [7:0]  launched_scan = '0;

  function automatic void check_test_output();
    checks++;
    test_checks++;
    if (seen_valid !== 1'b0 || seen_sog !== 1'b0 || seen_uncorrectable !== 1'b0
        || seen_data !== {8'h00, launched_scan}) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR edge %0d in test mode: tx valid %b sog %b unc %b data %h, expected 0 0 0 %h", edge_index,
                 seen_valid, seen_sog, seen_uncorrectable, seen_data, {8'h00, launched_scan});
      end
    end
  endfunction

  function automatic void check_output();
    output_t item;
    if (launched_test) begin
      check_test_output();
      return;
    end
    item = '{sog: 1'b0, uncorrectable: 1'b0, data: 16'h0000};
    if (expected_output.exists(edge_index)) begin
      item = expected_output[edge_index];
    end
    checks++;
    if (seen_valid !== expected_output.exists(edge_index) || seen_sog !== item.sog
        || seen_uncorrectable !== item.uncorrectable || seen_data !== item.data) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR edge %0d: tx valid %b sog %b unc %b data %h, expected %0d %b %b %h", edge_index, seen_valid,
                 seen_sog, seen_uncorrectable, seen_data, expected_output.exists(edge_index), item.sog,
                 item.uncorrectable, item.data);
      end
    end
    if (seen_sog === 1'b1 && slot_source.exists(edge_index)) begin
      int latency;
      latency = edge_index - slot_source[edge_index];
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
      slots_seen++;
      $display("rx_sog at edge %0d, tx_sog sampled at edge %0d: D = %0d", slot_source[edge_index], edge_index,
               latency);
    end
  endfunction

  // LAUNCH EDGE
  // The outputs may change only at a rising edge of rx_clk, or when
  // rx_reset_n clears them, and tx_clk is rx_clk forwarded.
  realtime rise_time = -1.0;
  int      launch_errors = 0;

  always @(posedge rx_clk) begin
    rise_time = $realtime;
  end

  always @(tx_data or tx_valid or tx_sog or tx_uncorrectable) begin
    if (rx_reset_n === 1'b1 && $realtime != rise_time) begin
      errors++;
      launch_errors++;
      if (launch_errors <= 5) begin
        $display("ERROR at %0.3f ns: tx outputs changed away from a rising edge of rx_clk", $realtime);
      end
    end
  end

  always @(rx_clk) begin
    #0.5;
    if (tx_clk !== rx_clk) begin
      errors++;
      $display("ERROR at %0.3f ns: tx_clk %b, rx_clk %b", $realtime, tx_clk, rx_clk);
    end
  end

  // DRIVER
  // test_mode and scan_out change with the receive port's inputs, after the
  // falling edge.
  bit         drive_test = 1'b0;
  logic [7:0] drive_scan = '0;

  task automatic beat(logic valid, logic sog, logic [15:0] data);
    @(negedge rx_clk);
    rx_valid = valid;
    rx_sog = sog;
    rx_data = data;
    test_mode = drive_test;
    scan_out = drive_scan;
    #4.0;
    seen_valid = tx_valid;
    seen_sog = tx_sog;
    seen_uncorrectable = tx_uncorrectable;
    seen_data = tx_data;
    @(posedge rx_clk);
    edge_index++;
    check_output();
    launched_test = test_mode;
    launched_scan = scan_out;
    model_beat(valid, sog, data);
  endtask

  // Test mode in the middle of a slot, with a new scan_out every cycle. The
  // transfers launched meanwhile are lost at the pins.
  task automatic test_mode_burst(int cycles);
    checks++;
    if (!expected_output.exists(edge_index + 1) || !expected_output.exists(edge_index + cycles + 1)) begin
      errors++;
      $display("ERROR: test mode from edge %0d does not lie inside a slot", edge_index + 1);
    end
    drive_test = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      drive_scan = 8'($urandom);
      beat(1'b0, 1'b0, 16'h0000);
    end
    drive_test = 1'b0;
    drive_scan = '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) beat(1'b0, 1'b0, 16'h0000);
  endtask

  task automatic group(int cut_at = -1, int lost_at = -1);
    for (int t = 0; t < 1020; t++) begin
      if (t == cut_at) begin
        return;
      end
      if (t == lost_at) begin
        beat(1'b0, 1'b0, 16'($urandom));
        return;
      end
      beat(1'b1, (t == 0), 16'($urandom));
    end
  endtask

  // STAND-IN FOR THE DECODE PIPELINE
  // Rebuilds each committed group's columns from the receive port and writes
  // them into the output FIFO after a fixed delay, as the drain would.
  typedef struct {
    logic [63:0] columns[255];
    int          commit_index;
    longint      release_cycle;
  } group_t;

  group_t      open_group;
  group_t      ready[$];
  int          core_commits = 0;
  longint      core_cycle = 0;
  int          next_column = 0;
  int          column_count = 0;
  logic [63:0] column_bits;
  int          underruns_seen = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    of_wr = 1'b0;
    if (!reset_n) begin
      ready.delete();
      next_column = 0;
      column_count = 0;
    end else begin
      if (underrun) begin
        underruns_seen++;
      end
      if (grp_abort) begin
        column_count = 0;
      end
      if (xfer_valid) begin
        if (grp_start) begin
          column_count = 0;
        end
        column_bits[16 * xfer_quarter +: 16] = xfer_data;
        if (xfer_quarter == 2'd3) begin
          open_group.columns[column_count] = column_bits;
          column_count++;
        end
        if (grp_commit) begin
          open_group.commit_index = core_commits;
          open_group.release_cycle = core_cycle + longint'(RELEASE_CYCLES);
          ready.push_back(open_group);
          core_commits++;
        end
      end
      if (ready.size() != 0 && core_cycle >= ready[0].release_cycle && of_free != 4'd0) begin
        int index;
        index = ready[0].commit_index;
        if (!hold_column.exists(index) || next_column != hold_column[index]
            || edge_index >= slot_edge[index] + 4 * hold_column[index] + hold_delay[index]) begin
          of_wr = 1'b1;
          of_data = {next_column == 0, uncorrectable_of(index), ready[0].columns[next_column]};
          next_column++;
          if (next_column == 255) begin
            void'(ready.pop_front());
            next_column = 0;
          end
        end
      end
    end
  end

  // RESET IN FLIGHT
  // Assertion clears the outputs at once, with no clock edge.
  task automatic reset_in_flight();
    @(negedge rx_clk);
    #1.0;
    rst_n = 1'b0;
    #0.5;
    checks++;
    if (tx_valid !== 1'b0 || tx_sog !== 1'b0 || tx_uncorrectable !== 1'b0 || tx_data !== 16'h0000) begin
      errors++;
      $display("ERROR: tx outputs not idle in reset");
    end
    begin
      int stale[$];
      foreach (expected_output[position]) begin
        if (position > edge_index) begin
          stale.push_back(position);
        end
      end
      foreach (stale[i]) begin
        expected_output.delete(stale[i]);
      end
    end
    model_in_group = 1'b0;
    idle(4);
    @(posedge rx_clk);
    #2.0;
    rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    // Commit indices 10 and 12 are the first and third groups of the
    // underrun case below.
    hold_column[10] = 100;
    hold_delay[10] = 60;
    hold_column[12] = 0;
    hold_delay[12] = 200;

    repeat (3) @(posedge rx_clk);
    #2.0;
    checks++;
    if (tx_valid !== 1'b0 || tx_sog !== 1'b0 || tx_uncorrectable !== 1'b0 || tx_data !== 16'h0000) begin
      errors++;
      $display("ERROR: tx outputs not idle in reset");
    end
    rst_n = 1'b1;
    idle(3);

    $display("edge %0d: first group at the fourth edge after reset, three more back to back", edge_index + 1);
    repeat (4) group();

    $display("edge %0d: gaps of three cycles and one", edge_index + 1);
    idle(3);
    group();
    idle(1);
    group();

    $display("edge %0d: five truncated groups, then back-to-back groups", edge_index + 1);
    group(.lost_at(5));
    idle(2);
    group(.cut_at(1));
    group(.cut_at(3));
    group(.lost_at(7));
    idle(1);
    group(.cut_at(1019));
    repeat (4) group();

    $display("edge %0d: underrun at column 100, a good group, underrun of a whole group, two good groups",
             edge_index + 1);
    idle(2);
    group();
    group();
    idle(5);
    repeat (3) group();

    $display("edge %0d: reset during a slot, then two groups", edge_index + 1);
    idle(1500);
    reset_in_flight();
    idle(3);
    repeat (2) group();

    idle(LATENCY - 2040 + 500);
    $display("edge %0d: test mode for 40 cycles in the middle of the first group's slot", edge_index + 1);
    test_mode_burst(40);
    idle(2040 - 540 + 100);
    checks++;
    if (test_checks != 40) begin
      errors++;
      $display("ERROR: %0d edges judged in test mode, expected 40", test_checks);
    end
    checks++;
    if (underruns_seen != underruns_expected) begin
      errors++;
      $display("ERROR: %0d underrun pulses, expected %0d", underruns_seen, underruns_expected);
    end
    checks++;
    if (latency_min != LATENCY || latency_max != LATENCY) begin
      errors++;
      $display("ERROR: latency from %0d to %0d", latency_min, latency_max);
    end
    $display("slots %0d, D from %0d to %0d, underruns %0d", slots_seen, latency_min, latency_max, underruns_seen);
    $display("tb_rsd_tx: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "tb_rsd_tx failed");
    end
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "tb_rsd_tx timed out");
  end

endmodule
