`timescale 1ns/1ps

module rsd_tx_monitor (
  input logic        rx_clk,
  input logic        core_clk,
  input logic        rst_n,
  input logic        tx_clk,
  input logic [15:0] tx_data,
  input logic        tx_valid,
  input logic        tx_sog,
  input logic        tx_uncorrectable,
  input logic        test_mode
);

  import rsd_tb_pkg::*;

  localparam int LATE_LIMIT = 64;               // rx cycles a missing group is waited for past D

  typedef struct {
    int sog_edge;
    int group;
  } expected_t;

  // STATE
  int rx_edge = 0;                              // number of the latest rising edge of rx_clk
  int generation = 0;                           // advanced by every reset that loses groups
  bit allow_underrun = 1'b0;
  int cut_until = -1;                           // edge up to which a soft reset may still cut
  bit checking_edges = 1'b0;
  bit armed = 1'b0;                             // set once the power-on reset has acted

  expected_t queue[$];
  bit in_slot = 1'b0;
  bit in_underrun = 1'b0;
  expected_t current = '{default: 0};
  int transfer = 0;
  int slot_errors = 0;

  // RESULTS
  int sent_groups[$];                           // drained and seen complete, in order
  int underrun_groups = 0;
  int underrun_transfers[$];                    // transfer at which each underrun began
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_count = 0;
  int last_first_edge = -1;
  int spacing_max = 0;
  int spacing_count = 0;
  int transfers_checked = 0;

  // CONTROL FROM THE TEST
  function automatic void expect_group(int sog_edge, int group);
    expected_t entry;
    entry.sog_edge = sog_edge;
    entry.group = group;
    queue.push_back(entry);
  endfunction

  // rst_n: every group in flight is lost at once.
  function automatic void hard_reset();
    generation++;
    queue.delete();
    in_slot = 1'b0;
    in_underrun = 1'b0;
    cut_until = -1;
    last_first_edge = -1;
  endfunction

  // Soft reset: its write reaches the tx port a few cycles after the SPI
  // edge, so a group may still start or be cut until `until_edge`.
  function automatic void soft_reset(int until_edge);
    generation++;
    cut_until = until_edge;
    last_first_edge = -1;
  endfunction

  function automatic void clear_results();
    sent_groups.delete();
    underrun_groups = 0;
    underrun_transfers.delete();
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !in_slot;
  endfunction

  function automatic int last_deadline();
    if (queue.size() != 0)
      return queue[$].sog_edge + LATENCY + LATE_LIMIT + GROUP_TRANSFERS;
    return in_slot ? rx_edge + GROUP_TRANSFERS - transfer : rx_edge;
  endfunction

  // CHECKS AT EACH RISING EDGE
  function automatic void slot_fail(string message);
    slot_errors++;
    if (slot_errors <= 4)
      fail($sformatf("edge %0d, group %0d of %s (rx_sog at edge %0d), transfer %0d: %s", rx_edge,
                     current.group, case_set, current.sog_edge, transfer, message));
  endfunction

  function automatic void start_slot(expected_t entry, bit with_sog);
    int latency;
    current = entry;
    in_slot = 1'b1;
    in_underrun = 1'b0;
    transfer = 0;
    slot_errors = 0;
    if (!with_sog)
      return;
    latency = rx_edge - entry.sog_edge;
    if (latency != LATENCY)
      fail($sformatf("group %0d of %s: rx_sog at edge %0d, tx_sog at edge %0d, latency %0d, expected %0d",
                     entry.group, case_set, entry.sog_edge, rx_edge, latency, LATENCY));
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    latency_count++;
    if (last_first_edge >= 0) begin
      if (rx_edge - last_first_edge > spacing_max) spacing_max = rx_edge - last_first_edge;
      spacing_count++;
    end
    last_first_edge = rx_edge;
  endfunction

  function automatic void enter_underrun();
    in_underrun = 1'b1;
    underrun_groups++;
    underrun_transfers.push_back(transfer);
    note($sformatf("group %0d of %s underran at transfer %0d", current.group, case_set, transfer));
  endfunction

  function automatic void check_transfer();
    logic [15:0] expected;
    bit cutting;
    cutting = rx_edge <= cut_until;

    if (tx_sog !== 1'b0 && transfer != 0)
      slot_fail("tx_sog inside a group");

    if (in_underrun) begin
      if (tx_valid !== 1'b0)
        slot_fail("tx_valid high again after an underrun");
    end else if (tx_valid !== 1'b1) begin
      if (cutting) begin
        in_slot = 1'b0;
        return;
      end
      if (allow_underrun)
        enter_underrun();
      else
        slot_fail("tx_valid low inside a group");
    end else begin
      expected = output_transfer(current.group, transfer);
      transfers_checked++;
      if (tx_data !== expected)
        slot_fail($sformatf("tx_data 0x%04h, expected 0x%04h", tx_data, expected));
      if (tx_uncorrectable !== case_uncorrectable(current.group))
        slot_fail($sformatf("tx_uncorrectable %0b, expected %0b", tx_uncorrectable,
                            case_uncorrectable(current.group)));
    end

    transfer++;
    if (transfer == GROUP_TRANSFERS) begin
      in_slot = 1'b0;
      sent_groups.push_back(current.group);
    end
  endfunction

  function automatic void check_idle();
    if (tx_sog === 1'b1) begin
      if (queue.size() == 0) begin
        fail($sformatf("edge %0d: tx_sog with no accepted group due", rx_edge));
        return;
      end
      start_slot(queue.pop_front(), 1'b1);
      check_transfer();
      return;
    end

    if (tx_sog !== 1'b0 || tx_valid !== 1'b0 || tx_uncorrectable !== 1'b0 || tx_data !== 16'h0000)
      fail($sformatf("edge %0d: between groups tx_sog %b, tx_valid %b, tx_uncorrectable %b, tx_data 0x%04h",
                     rx_edge, tx_sog, tx_valid, tx_uncorrectable, tx_data));

    if (queue.size() == 0)
      return;
    if (allow_underrun && rx_edge == queue[0].sog_edge + LATENCY) begin
      start_slot(queue.pop_front(), 1'b0);
      enter_underrun();
      check_transfer();
    end else if (rx_edge > queue[0].sog_edge + LATENCY + LATE_LIMIT) begin
      fail($sformatf("group %0d of %s (rx_sog at edge %0d) never left", queue[0].group, case_set,
                     queue[0].sog_edge));
      void'(queue.pop_front());
    end
  endfunction

  bit test_mode_before = 1'b0;                  // test_mode at the rising edge before this one

  always @(posedge rx_clk) begin
    rx_edge = rx_edge + 1;
    if (!armed) begin
      // nothing is judged before the power-on reset has acted
    end else if (rx_edge == cut_until + 1) begin
      if (in_slot)
        fail($sformatf("edge %0d: group %0d still leaving after the soft reset", rx_edge, current.group));
      in_slot = 1'b0;
      queue.delete();
    end
    // In test mode tx_data[7:0] carry scan_out, so the bench checks the
    // other pins itself. The pad registers hold their test-mode values until
    // the first rising edge after test_mode falls, so that edge samples them.
    if (!armed || test_mode || test_mode_before)
      ;
    else if (in_slot)
      check_transfer();
    else
      check_idle();
    test_mode_before = test_mode;
  end

  // OUTPUT LAUNCH AND CLOCK FORWARDING
  // The tx pad registers launch on the rising edge of their root, rx_clk in
  // functional mode and core_clk in test mode, and nothing else may move the
  // outputs. A reset may clear them at any time, so the check pauses while
  // rst_n is low and while a soft reset is on its way.
  realtime rx_rise_time = -1.0;
  realtime core_rise_time = -1.0;

  always @(posedge rx_clk) rx_rise_time = $realtime;
  always @(posedge core_clk) core_rise_time = $realtime;

  always @(tx_data or tx_valid or tx_sog or tx_uncorrectable) begin
    if (!checking_edges || !rst_n || rx_edge <= cut_until + 2)
      ;
    else if (test_mode && $realtime != core_rise_time)
      fail($sformatf("tx outputs changed away from a rising edge of core_clk in test mode (edge %0d)", rx_edge));
    else if (!test_mode && $realtime != rx_rise_time)
      fail($sformatf("tx outputs changed away from a rising edge of rx_clk (edge %0d)", rx_edge));
  end

  always @(rx_clk) begin
    #1.0;
    if (checking_edges && rst_n && !test_mode && tx_clk !== rx_clk)
      fail($sformatf("tx_clk %b does not follow rx_clk %b", tx_clk, rx_clk));
  end

  // FIGURES
  function automatic void print_latency();
    if (latency_count == 0) begin
      fail("no group left the chip, so the latency figures have no value");
      return;
    end
    note($sformatf("%0d groups left the chip, %0d transfers compared, %0d underran", latency_count,
                   transfers_checked, underrun_groups));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endfunction

  function automatic void print_group_cycles();
    if (spacing_count == 0) begin
      fail("fewer than two consecutive groups left the chip, so group_cycles has no value");
      return;
    end
    $display("FIGURE group_cycles %0d", spacing_max);
  endfunction

endmodule
