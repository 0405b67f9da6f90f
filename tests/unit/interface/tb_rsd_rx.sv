// Receive port testbench: framing cases against a behavioural model of the receive rules.
`timescale 1ns / 1ps

module tb_rsd_rx;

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

  // DEVICE
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_sog = 1'b0;
  logic        control_enable = 1'b1;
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
  logic        test_mode = 1'b0;

  rsd_rx u_rx (.*);

  // MODEL
  typedef enum int {START, ABORT, COMMIT} event_kind_t;

  typedef struct {
    event_kind_t kind;
    int          ordinal;
  } core_event_t;

  typedef struct {
    logic [15:0] data;
    logic [1:0]  quarter;
    logic        first_col;
    logic        last;
  } transfer_t;

  core_event_t expected_events[$];
  transfer_t   expected_transfers[$];
  int          transfers_pushed = 0;
  bit          expected_claim[int];
  bit          expected_drop[int];
  int          claims_expected = 0;
  int          drops_expected = 0;
  int          commits_expected = 0;

  int  edge_index = 0;
  bit  model_enable = 1'b1;
  bit  model_in_group = 1'b0;
  int  model_index = 0;

  function automatic void push_transfer(logic [15:0] data, int index);
    transfer_t item;
    item.data = data;
    item.quarter = 2'(index % 4);
    item.first_col = (index < 4);
    item.last = (index == 1019);
    expected_transfers.push_back(item);
    transfers_pushed++;
  endfunction

  function automatic void push_event(event_kind_t kind);
    core_event_t item;
    item.kind = kind;
    item.ordinal = transfers_pushed;
    expected_events.push_back(item);
  endfunction

  // The pad register samples at edge_index and the framing outputs are
  // registered one edge later.
  function automatic void model_beat(logic valid, logic sog, logic [15:0] data);
    bit begin_group;
    begin_group = valid && sog && model_enable;
    if (model_in_group && (!valid || begin_group)) begin
      expected_drop[edge_index + 1] = 1'b1;
      drops_expected++;
      push_event(ABORT);
      model_in_group = 1'b0;
    end
    if (begin_group) begin
      expected_claim[edge_index + 1] = 1'b1;
      claims_expected++;
      push_event(START);
      push_transfer(data, 0);
      model_in_group = 1'b1;
      model_index = 0;
    end else if (model_in_group) begin
      model_index++;
      push_transfer(data, model_index);
      if (model_index == 1019) begin
        push_event(COMMIT);
        commits_expected++;
        model_in_group = 1'b0;
      end
    end
  endfunction

  // DRIVER
  // Inputs change on the falling edge. Outputs registered at the last rising
  // edge are checked at the same time.
  int claims_seen = 0;
  int drops_seen = 0;

  task automatic beat(logic valid, logic sog, logic [15:0] data);
    @(negedge rx_clk);
    if (rx_reset_n) begin
      checks++;
      if (slot_claim !== expected_claim.exists(edge_index) || slot_drop !== expected_drop.exists(edge_index)) begin
        errors++;
        $display("ERROR edge %0d: slot_claim %b slot_drop %b, expected %0d %0d", edge_index, slot_claim, slot_drop,
                 expected_claim.exists(edge_index), expected_drop.exists(edge_index));
      end
      claims_seen += int'(slot_claim);
      drops_seen += int'(slot_drop);
    end
    rx_valid = valid;
    rx_sog = sog;
    rx_data = data;
    @(posedge rx_clk);
    edge_index++;
    model_beat(valid, sog, data);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) beat(1'b0, 1'b0, 16'(16'hDEAD));
  endtask

  // A group attempt: rx_sog on the first transfer, cut by a new rx_sog at
  // transfer cut_at (the next attempt starts there), or rx_valid low for one
  // cycle at transfer lost_at, after which the rest is sent without rx_sog.
  task automatic group(int cut_at = -1, int lost_at = -1, int sog_again_at = -1, int disable_at = -1);
    for (int t = 0; t < 1020; t++) begin
      if (t == cut_at) begin
        return;
      end
      if (t == disable_at) begin
        control_enable = 1'b0;
        model_enable = 1'b0;
      end
      if (t == lost_at) begin
        beat(1'b0, 1'b0, 16'($urandom));
      end else begin
        beat(1'b1, (t == 0) || (t == sog_again_at), 16'($urandom));
      end
    end
  endtask

  task automatic junk(int cycles);
    repeat (cycles) beat(1'b1, 1'b0, 16'($urandom));
  endtask

  task automatic set_enable(logic value);
    idle(6);
    control_enable = value;
    model_enable = value;
    idle(6);
  endtask

  // CORE MONITOR
  int          transfers_seen = 0;
  int          commits_seen = 0;
  int          aborts_seen = 0;
  bit          monitor_open = 1'b0;
  logic [15:0] earlier_data;
  logic [7:0]  column_seen = '0;

  task automatic expect_event(event_kind_t kind);
    core_event_t item;
    checks++;
    if (expected_events.size() == 0) begin
      errors++;
      $display("ERROR %0t: %s seen, none expected", $realtime, kind.name());
      return;
    end
    item = expected_events.pop_front();
    if (item.kind != kind || item.ordinal != transfers_seen) begin
      errors++;
      $display("ERROR %0t: %s after %0d transfers, expected %s after %0d", $realtime, kind.name(), transfers_seen,
               item.kind.name(), item.ordinal);
    end
  endtask

  always @(negedge core_clk) begin
    if (reset_n) begin
      if (grp_abort) begin
        // A cut group's abort takes a cycle of its own, ahead of the first
        // transfer of the group that cut it.
        checks++;
        if (xfer_valid) begin
          errors++;
          $display("ERROR %0t: grp_abort with a transfer", $realtime);
        end
        expect_event(ABORT);
        aborts_seen++;
        monitor_open = 1'b0;
      end
      if (xfer_valid) begin
        transfer_t item;
        if (grp_start) begin
          expect_event(START);
          monitor_open = 1'b1;
        end
        checks++;
        if (expected_transfers.size() == 0) begin
          errors++;
          $display("ERROR %0t: transfer %h seen, none expected", $realtime, xfer_data);
        end else begin
          item = expected_transfers.pop_front();
          if (xfer_data !== item.data || xfer_quarter !== item.quarter || xfer_first_col !== item.first_col
              || xfer_last !== item.last) begin
            errors++;
            $display("ERROR %0t: transfer %0d is %h q%0d first_col %b last %b, expected %h q%0d %b %b", $realtime,
                     transfers_seen, xfer_data, xfer_quarter, xfer_first_col, xfer_last, item.data, item.quarter,
                     item.first_col, item.last);
          end
        end
        if (grp_start) begin
          column_seen = '0;
        end
        checks++;
        if (wr_en !== xfer_quarter[0]) begin
          errors++;
          $display("ERROR %0t: wr_en %b in quarter %0d", $realtime, wr_en, xfer_quarter);
        end else if (wr_en && (wr_half !== xfer_quarter[1] || wr_addr !== column_seen
                               || wr_data !== {xfer_data, earlier_data})) begin
          errors++;
          $display("ERROR %0t: write half %b addr %0d data %h, expected %b %0d %h", $realtime, wr_half, wr_addr,
                   wr_data, xfer_quarter[1], column_seen, {xfer_data, earlier_data});
        end
        earlier_data = xfer_data;
        if (xfer_quarter == 2'd3) begin
          column_seen++;
        end
        transfers_seen++;
        if (grp_commit) begin
          expect_event(COMMIT);
          commits_seen++;
          monitor_open = 1'b0;
        end
      end else begin
        checks++;
        if (wr_en || grp_start || grp_commit) begin
          errors++;
          $display("ERROR %0t: wr_en %b grp_start %b grp_commit %b without a transfer", $realtime, wr_en, grp_start,
                   grp_commit);
        end
      end
      checks++;
      if (receiving !== monitor_open) begin
        errors++;
        $display("ERROR %0t: receiving %b, expected %b", $realtime, receiving, monitor_open);
      end
    end
  end

  // SEQUENCE
  initial begin
    // Reset release, with rx_sog sampled at the fourth edge after it.
    repeat (3) @(posedge rx_clk);
    #2.0;
    rst_n = 1'b1;
    idle(3);
    $display("edge %0d: group accepted at the fourth edge after reset", edge_index + 1);
    group();

    $display("edge %0d: back-to-back groups", edge_index + 1);
    group();

    $display("edge %0d: rx_sog at transfers 1, 500 and 1,019", edge_index + 1);
    idle(1);
    group(.cut_at(1));
    group(.cut_at(500));
    group(.cut_at(1019));
    group();

    $display("edge %0d: one-cycle drop of rx_valid", edge_index + 1);
    idle(3);
    group(.lost_at(300));
    idle(2);
    group();

    $display("edge %0d: transfers outside a group, rx_sog without rx_valid", edge_index + 1);
    junk(10);
    beat(1'b0, 1'b1, 16'h0000);
    idle(5);
    group();

    $display("edge %0d: four truncated groups, then back-to-back groups", edge_index + 1);
    group(.lost_at(5));
    idle(2);
    group(.cut_at(1));
    group(.cut_at(3));
    group(.lost_at(7));
    group();
    group();
    group();

    $display("edge %0d: ENABLE low ignores rx_sog, a group in flight completes", edge_index + 1);
    set_enable(1'b0);
    group();
    set_enable(1'b1);
    group(.disable_at(100), .sog_again_at(600));
    set_enable(1'b1);
    group();
    idle(4);
    group();

    idle(40);
    #1us;
    checks++;
    if (expected_events.size() != 0 || expected_transfers.size() != 0) begin
      errors++;
      $display("ERROR: %0d events and %0d transfers never seen", expected_events.size(), expected_transfers.size());
    end
    checks++;
    if (claims_seen != claims_expected || drops_seen != drops_expected || commits_seen != commits_expected
        || aborts_seen != drops_expected) begin
      errors++;
      $display("ERROR: claims %0d/%0d drops %0d/%0d commits %0d/%0d aborts %0d/%0d", claims_seen, claims_expected,
               drops_seen, drops_expected, commits_seen, commits_expected, aborts_seen, drops_expected);
    end
    $display("claims %0d, drops %0d, commits %0d, aborts %0d, transfers %0d", claims_seen, drops_seen, commits_seen,
             aborts_seen, transfers_seen);
    $display("tb_rsd_rx: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "tb_rsd_rx failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_rsd_rx timed out");
  end

endmodule
