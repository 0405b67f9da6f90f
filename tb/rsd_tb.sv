`timescale 1ns/1ps

module rsd_tb;

  import rsd_tb_pkg::*;

  // PINS
  logic [15:0] rx_data;
  logic        rx_valid;
  logic        rx_sog;
  logic        rx_clk;
  logic        scan_en;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_sog;
  logic        tx_uncorrectable;
  logic        tx_clk;
  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        irq;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;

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

  rsd_spi_host u_host (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  rsd_tx_monitor u_monitor (
    .rx_clk           (rx_clk),
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .tx_clk           (tx_clk),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_sog           (tx_sog),
    .tx_uncorrectable (tx_uncorrectable),
    .test_mode        (test_mode)
  );

  // CLOCKS
  real period_ns = 0.0;                         // core_clk period from +period_ns
  real core_period = 7.299;                     // the period in force, changed by the underrun and test mode tests
  bit  clocks_running = 1'b0;
  bit  core_hold = 1'b0;                        // stops core_clk low after its next falling edge
  bit  core_stopped = 1'b0;
  bit  rx_hold = 1'b0;                          // stops rx_clk low after its next falling edge
  bit  rx_stopped = 1'b0;

  initial begin
    rx_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(RX_PERIOD / 2.0);
      rx_clk = ~rx_clk;
      if (!rx_clk && rx_hold) begin
        rx_stopped = 1'b1;
        wait (!rx_hold);
        rx_stopped = 1'b0;
      end
    end
  end

  initial begin
    core_clk = 1'b0;
    wait (clocks_running);
    #1.37;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (!core_clk && core_hold) begin
        core_stopped = 1'b1;
        wait (!core_hold);
        core_stopped = 1'b0;
      end
    end
  end

  task automatic stop_core_clk();
    core_hold = 1'b1;
    wait (core_stopped);
  endtask

  task automatic start_core_clk();
    core_hold = 1'b0;
  endtask

  task automatic stop_rx_clk();
    rx_hold = 1'b1;
    wait (rx_stopped);
  endtask

  task automatic start_rx_clk();
    rx_hold = 1'b0;
  endtask

  // Every output must be known once reset has acted.
  bit irq_unknown_seen = 1'b0;

  always @(posedge rx_clk)
    if (u_monitor.checking_edges && $isunknown(irq) && !irq_unknown_seen) begin
      fail("irq unknown");
      irq_unknown_seen = 1'b1;
    end

  // LATENCY OF EACH GROUP
  // The monitor counts a group's latency at the rising edge that samples its
  // tx_sog, so it is read back half a cycle later. Groups are numbered in
  // the order they leave the chip.
  int latency_printed = 0;

  always @(negedge rx_clk)
    if (u_monitor.latency_count != latency_printed) begin
      latency_printed = u_monitor.latency_count;
      $display("GROUP %0d latency_cycles %0d", latency_printed - 1,
               u_monitor.rx_edge - u_monitor.current.sog_edge);
    end

  // GROUP BOOKKEEPING
  int rx_last_sog = 0;                          // edge that samples the latest rx_sog
  bit rx_abort = 1'b0;
  int received_groups[$];                       // received complete since the last rst_n
  int framing_expected = 0;
  counters_t counter_base = '{default: 0};      // carried across a soft reset

  // RESET
  // rst_n clears the tx pad registers in test mode too, so tx_data[7:0] are
  // low in reset although they carry scan_out once it ends.
  task automatic check_outputs_idle(input string context_text);
    if ({tx_valid, tx_sog, tx_uncorrectable, tx_data, irq} !== '0)
      fail($sformatf("%s: tx_valid %b tx_sog %b tx_uncorrectable %b tx_data 0x%04h irq %b", context_text,
                     tx_valid, tx_sog, tx_uncorrectable, tx_data, irq));
  endtask

  // Outputs must be idle from the assertion on, before any clock edge. From
  // power-up the flops start in any state, and a reset that starts asserted
  // acts only at a clock edge in simulation, so the first one is judged at
  // its end.
  task automatic assert_reset(input bit at_once = 1'b1);
    rst_n = 1'b0;
    u_monitor.hard_reset();
    rx_abort = 1'b1;
    received_groups.delete();
    u_monitor.clear_results();
    framing_expected = 0;
    counter_base = counters_zero();
    #0.1;
    if (at_once)
      check_outputs_idle("0.1 ns after rst_n fell");
  endtask

  // Releases rst_n 6.3 ns after a rising edge of rx_clk, so that the fourth
  // rising edge after it comes 33.7 ns later. With leave_test_mode, test_mode
  // and scan_en fall in the same step. rx_clk is low then, so the rx_clk
  // root mux can put no rising edge on the root while it switches back.
  task automatic release_reset(input bit leave_test_mode = 1'b0);
    @(posedge rx_clk);
    #6.3;
    rst_n = 1'b1;
    if (leave_test_mode) begin
      test_mode = 1'b0;
      scan_en = 1'b0;
    end
    rx_abort = 1'b0;
  endtask

  // RECEIVE PORT
  task automatic rx_cycle(input logic valid, input logic sog, input logic [15:0] data);
    @(posedge rx_clk);
    #(RX_DRIVE_DELAY);
    rx_valid = valid;
    rx_sog = sog;
    rx_data = data;
  endtask

  task automatic rx_idle(input int cycles);
    repeat (cycles) rx_cycle(1'b0, 1'b0, 16'($urandom));
  endtask

  task automatic rx_stray(input int cycles);
    repeat (cycles) rx_cycle(1'b1, 1'b0, 16'($urandom));
  endtask

  // Sends `length` transfers of a group. With drop_at, rx_valid is low for
  // one cycle before that transfer and the rest follow without rx_sog. A
  // group cut short must be followed by rx_sog or by rx_valid low.
  task automatic send_group(input int group, input bit accept = 1'b1,
                            input int length = GROUP_TRANSFERS, input int drop_at = -1);
    int generation;
    int sog_edge;
    generation = u_monitor.generation;
    for (int t = 0; t < length; t++) begin
      if (rx_abort) begin
        rx_valid = 1'b0;
        rx_sog = 1'b0;
        return;
      end
      if (t == drop_at)
        rx_cycle(1'b0, 1'b0, input_transfer(group, t));
      rx_cycle(1'b1, t == 0, input_transfer(group, t));
      if (t == 0) begin
        sog_edge = u_monitor.rx_edge + 1;
        rx_last_sog = sog_edge;
      end
    end
    if (!accept || rx_abort || u_monitor.generation != generation)
      return;
    if (length == GROUP_TRANSFERS && drop_at < 0) begin
      u_monitor.expect_group(sog_edge, group);
      received_groups.push_back(group);
    end else begin
      framing_expected++;
    end
  endtask

  task automatic send_stream(input int groups[$], input bit accept = 1'b1);
    foreach (groups[i]) begin
      if (rx_abort)
        return;
      send_group(groups[i], accept);
    end
  endtask

  // Waits for the first rx_sog after the call and returns its edge.
  task automatic wait_next_sog(output int sog_edge);
    int previous;
    previous = rx_last_sog;
    wait (rx_last_sog != previous);
    sog_edge = rx_last_sog;
  endtask

  task automatic wait_edge(input int edge_number);
    while (u_monitor.rx_edge < edge_number) begin
      @(posedge rx_clk);
      #0.01;
    end
  endtask

  task automatic wait_quiet();
    int limit;
    limit = u_monitor.last_deadline() + 200;
    while (!u_monitor.idle()) begin
      if (u_monitor.rx_edge > limit) begin
        fail("the expected groups did not all leave");
        break;
      end
      @(posedge rx_clk);
    end
    repeat (40) @(posedge rx_clk);
  endtask

  // GROUP SETS
  function automatic int group_index(int n);
    return n % case_groups;
  endfunction

  function automatic void all_groups(output int groups[$]);
    groups.delete();
    for (int g = 0; g < case_groups; g++)
      groups.push_back(g);
  endfunction

  function automatic void groups_by_solve(output int groups[$]);
    all_groups(groups);
    groups.sort() with (-case_solve_cycles(item));
  endfunction

  function automatic int solve_edges(int group);
    return int'($ceil(case_solve_cycles(group) * core_period / RX_PERIOD));
  endfunction

  // REGISTER CHECKS
  function automatic counters_t expected_counters();
    counters_t c;
    c = counter_base;
    foreach (received_groups[i]) begin
      c.groups_received++;
      count_solved(c, received_groups[i]);
    end
    foreach (u_monitor.sent_groups[i])
      count_drained(c, u_monitor.sent_groups[i]);
    c.framing_errors += framing_expected;
    c.underruns += u_monitor.underrun_groups;
    return c;
  endfunction

  task automatic check_counters(input counters_t c, input string context_text);
    u_host.check(REG_GROUPS_RECEIVED, 32'(c.groups_received), context_text);
    u_host.check(REG_GROUPS_SENT, 32'(c.groups_sent), context_text);
    u_host.check(REG_GROUPS_CORRECTED, 32'(c.groups_corrected), context_text);
    u_host.check(REG_GROUPS_UNCORRECTABLE, 32'(c.groups_uncorrectable), context_text);
    u_host.check(REG_GROUPS_FALLBACK, 32'(c.groups_fallback), context_text);
    u_host.check(REG_BYTES_CORRECTED, 32'(c.bytes_corrected), context_text);
    u_host.check(REG_FRAMING_ERRORS, 32'(c.framing_errors), context_text);
    u_host.check(REG_UNDERRUNS, 32'(c.underruns), context_text);
    u_host.check(REG_SOLVE_PEAK, 32'(c.solve_peak), context_text);
  endtask

  task automatic check_last_result(input int group, input string context_text);
    u_host.check(REG_SOLVE_LAST, 32'(case_solve_cycles(group)), context_text);
    u_host.check(REG_LAST_RESULT, case_last_result(group), context_text);
    u_host.check(REG_STATUS, {28'h0, case_uncorrectable(group), case_fallback(group), 2'b00},
                 context_text, 32'h0000_000C);
  endtask

  function automatic logic [31:0] result_interrupts(int groups[$]);
    logic [31:0] bits;
    bits = '0;
    foreach (groups[i]) begin
      if (case_uncorrectable(groups[i])) bits |= INT_UNCORRECTABLE;
      if (case_fallback(groups[i])) bits |= INT_FALLBACK;
    end
    return bits;
  endfunction

  task automatic check_irq(input bit expected, input string context_text);
    #40;
    if (irq !== expected)
      fail($sformatf("%s: irq %b, expected %0b", context_text, irq, expected));
  endtask

  task automatic read_value(input logic [6:0] address, output logic [31:0] value);
    u_host.read(address, value);
  endtask

  // SOLVE RESULTS IN THEIR WINDOWS
  // A result register holds group g's values from its solve until the next
  // group's solve. The window is placed from the specification's stations
  // (about 8 rx cycles from the last transfer to the snapshot) and T, with
  // margins, and a read is started only if its copy falls inside it.
  localparam int COPY_EARLY = 37;               // rx cycles from spi_cs_n fall to the read request
  localparam int COPY_LATE = 46;                // ... to the copy in the core, at the latest
  localparam int SOLVE_START = 1019 + 10;
  localparam int SOLVE_MARGIN = 6;

  task automatic read_in_window(input logic [6:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input int ready, input int close,
                                input bit required, input string context_text);
    wait_edge(ready - COPY_EARLY);
    if (u_monitor.rx_edge + COPY_LATE > close) begin
      if (required)
        fail($sformatf("%s: no time left to read %s in its window", context_text, register_name(address)));
      return;
    end
    u_host.check(address, expected, context_text, mask);
  endtask

  task automatic read_results(input int groups[$], input int first_sog);
    int sog_edge;
    int ready;
    int close;
    int group;
    string context_text;
    for (int i = 0; i < groups.size(); i++) begin
      group = groups[i];
      sog_edge = first_sog + GROUP_TRANSFERS * i;
      ready = sog_edge + SOLVE_START + solve_edges(group) + SOLVE_MARGIN;
      close = 1 << 30;
      if (i + 1 < groups.size())
        close = sog_edge + GROUP_TRANSFERS + 1019 + 5
                + int'($floor(case_solve_cycles(groups[i + 1]) * core_period / RX_PERIOD)) - 4;
      context_text = $sformatf("after group %0d of %s", group, case_set);
      read_in_window(REG_SOLVE_LAST, 32'(case_solve_cycles(group)), '1, ready, close, 1'b1, context_text);
      read_in_window(REG_LAST_RESULT, case_last_result(group), '1, ready, close, 1'b1, context_text);
      read_in_window(REG_STATUS, {28'h0, case_uncorrectable(group), case_fallback(group), 2'b00},
                     32'h0000_000C, ready, close, 1'b0, context_text);
    end
  endtask

  // TEST: A CASE SET BACK TO BACK
  task automatic test_set(input bit workload);
    int groups[$];
    int first_sog;
    logic [31:0] peak;

    all_groups(groups);
    if (workload)
      note($sformatf("worst model solve in %s: %0d core cycles", case_set,
                     case_solve_cycles(groups_max_solve())));
    rx_idle(4);
    fork
      begin
        send_stream(groups);
        rx_idle(2);
      end
      begin
        wait_next_sog(first_sog);
        read_results(groups, first_sog);
      end
    join
    wait_quiet();

    check_counters(expected_counters(), case_set);
    check_last_result(groups[$], {case_set, ", at the end"});
    u_host.check(REG_INT_STATUS, result_interrupts(groups) | INT_GROUP_SENT, case_set);

    read_value(REG_SOLVE_PEAK, peak);
    $display("FIGURE solve_cycles %0d", peak);
    u_monitor.print_latency();
    if (workload)
      u_monitor.print_group_cycles();
  endtask

  function automatic int groups_max_solve();
    int order[$];
    groups_by_solve(order);
    return order[0];
  endfunction

  // TEST: FRAMING
  task automatic test_framing();
    int next = 0;
    int sog_edge;

    // stray transfers, then rx_sog at transfers 1, 500 and 1,019 of a group
    rx_idle(8);
    rx_stray(5);
    rx_idle(3);
    send_group(group_index(next++));
    send_group(group_index(next++), 1'b1, 1);
    send_group(group_index(next++));
    send_group(group_index(next++), 1'b1, 500);
    send_group(group_index(next++));
    send_group(group_index(next++), 1'b1, 1019);
    send_group(group_index(next++));

    // one-cycle drops of rx_valid; the rest of the group must be ignored
    rx_idle(2);
    send_group(group_index(next++), 1'b1, GROUP_TRANSFERS, 1);
    send_group(group_index(next++));
    send_group(group_index(next++), 1'b1, GROUP_TRANSFERS, 600);
    rx_idle(1);
    send_group(group_index(next++), 1'b1, GROUP_TRANSFERS, 1019);
    send_group(group_index(next++));

    // six truncated groups close together, then good groups back to back
    send_group(group_index(next++), 1'b1, 3);
    send_group(group_index(next++), 1'b1, 17);
    send_group(group_index(next++), 1'b1, 2);
    send_group(group_index(next++), 1'b1, 9);
    rx_idle(1);
    send_group(group_index(next++), 1'b1, 40);
    send_group(group_index(next++), 1'b1, 1);
    rx_idle(2);
    repeat (4) send_group(group_index(next++));

    // gaps of a few cycles
    rx_idle(1);
    send_group(group_index(next++));
    rx_idle(2);
    send_group(group_index(next++));
    rx_idle(3);
    send_group(group_index(next++));
    rx_idle(5);
    send_group(group_index(next++));
    send_group(group_index(next++));
    rx_idle(7);

    // CONTROL.ENABLE falls during a group, which completes
    fork
      send_group(group_index(next++));
      begin
        wait_next_sog(sog_edge);
        wait_edge(sog_edge + 300);
        u_host.write(REG_CONTROL, 32'h0);
      end
    join
    rx_idle(30);
    send_group(group_index(next++), 1'b0);
    rx_idle(4);
    send_group(group_index(next++), 1'b0, 5);
    send_group(group_index(next++), 1'b0, 3);
    rx_idle(4);
    u_host.check(REG_CONTROL, 32'h0, "framing, disabled");
    u_host.write(REG_CONTROL, 32'h1);
    rx_idle(20);
    send_group(group_index(next++));
    send_group(group_index(next++));
    rx_idle(2);
    wait_quiet();

    note($sformatf("framing: %0d groups accepted, %0d dropped", received_groups.size(), framing_expected));
    check_counters(expected_counters(), "framing");
    u_host.check(REG_INT_STATUS, result_interrupts(received_groups) | INT_GROUP_SENT | INT_FRAMING, "framing");
    u_monitor.print_latency();
  endtask

  // TEST: RESETS
  task automatic test_reset_hard();
    int order[$];
    int earlier[$];
    int later[$];
    int first_sog;

    groups_by_solve(order);
    for (int i = 0; i < 4; i++) earlier.push_back(order[i % order.size()]);
    for (int i = 1; i <= 3; i++) later.push_back(order[(order.size() - i) % order.size()]);
    u_host.write(REG_INT_ENABLE, INT_GROUP_SENT);
    u_host.write(REG_CONTROL, 32'h1);

    // rst_n with a group arriving, one solving and one leaving
    rx_idle(4);
    fork
      send_stream(earlier);
      begin
        wait_next_sog(first_sog);
        wait_edge(first_sog + 3 * GROUP_TRANSFERS + 180);
        u_host.check(REG_INT_STATUS, INT_GROUP_SENT, "before rst_n", INT_GROUP_SENT);
        check_irq(1'b1, "before rst_n");
        wait_edge(first_sog + 3 * GROUP_TRANSFERS + 440);
        #3.7;
        assert_reset();
      end
    join
    rx_idle(1);
    #40;
    release_reset();

    // the first group and the first frame that the rules allow
    fork
      begin
        @(posedge rx_clk);
        @(posedge rx_clk);
        send_stream(later);
        rx_idle(2);
      end
      begin
        #(3.0 * period_ns + 0.1);
        u_host.check(REG_ID, ID_VALUE, "first frame after rst_n");
        u_host.check(REG_GROUPS_RECEIVED, 32'h0, "after rst_n");
        u_host.check(REG_SOLVE_PEAK, 32'h0, "after rst_n");
        u_host.check(REG_LAST_RESULT, 32'h0, "after rst_n");
        u_host.check(REG_INT_STATUS, 32'h0, "after rst_n");
        u_host.check(REG_INT_ENABLE, 32'h0, "after rst_n");
        u_host.check(REG_CONTROL, 32'h1, "after rst_n");
        check_irq(1'b0, "after rst_n");
      end
    join
    wait_quiet();

    check_counters(expected_counters(), "after rst_n");
    check_last_result(later[$], "after rst_n");
    u_monitor.print_latency();
  endtask

  task automatic test_reset_soft();
    int earlier[$];
    int later[$];
    int first_sog;
    counters_t low;
    counters_t high;
    counters_t snapshot;

    for (int i = 0; i < 4; i++) earlier.push_back(group_index(i));
    for (int i = 4; i < 7; i++) later.push_back(group_index(i));
    u_host.write(REG_INT_ENABLE, INT_GROUP_SENT | INT_FALLBACK);

    // soft reset with a group arriving, one solving and one leaving
    rx_idle(4);
    fork
      send_stream(earlier);
      begin
        wait_next_sog(first_sog);
        wait_edge(first_sog + 3 * GROUP_TRANSFERS + 440 - 198);
        #1.0;
        fork
          u_host.write(REG_CONTROL, 32'h3);
          begin
            #(25.0 + 39 * 50.0);
            u_monitor.soft_reset(u_monitor.rx_edge + 12);
          end
          check_tx_idle("soft reset with a group leaving", 1'b1);
        join
      end
    join
    rx_idle(10);

    // nothing is accepted while it is held; registers and counters stay
    fork
      begin
        send_group(group_index(7), 1'b0);
        rx_idle(3);
        send_group(group_index(8), 1'b0, 6);
        send_group(group_index(8), 1'b0, 4);
        rx_idle(3);
      end
      begin
        u_host.check(REG_CONTROL, 32'h3, "soft reset held");
        u_host.check(REG_INT_ENABLE, INT_GROUP_SENT | INT_FALLBACK, "soft reset held");
        read_counters(snapshot);
      end
    join
    u_host.check(REG_STATUS, 32'h0, "soft reset held, after traffic", 32'h3);

    low = counters_zero();
    high = counters_zero();
    count_solved(low, earlier[0]);
    count_solved(low, earlier[1]);
    count_drained(low, earlier[0]);
    high = low;
    count_solved(high, earlier[2]);
    count_drained(high, earlier[1]);
    check_counter_range("GROUPS_RECEIVED", snapshot.groups_received, 3, 3);
    check_counter_range("GROUPS_SENT", snapshot.groups_sent, 1, 1);
    check_counter_range("GROUPS_CORRECTED", snapshot.groups_corrected, low.groups_corrected, high.groups_corrected);
    check_counter_range("GROUPS_UNCORRECTABLE", snapshot.groups_uncorrectable, low.groups_uncorrectable,
                        high.groups_uncorrectable);
    check_counter_range("GROUPS_FALLBACK", snapshot.groups_fallback, low.groups_fallback, high.groups_fallback);
    check_counter_range("BYTES_CORRECTED", snapshot.bytes_corrected, low.bytes_corrected, high.bytes_corrected);
    check_counter_range("FRAMING_ERRORS", snapshot.framing_errors, 0, 0);
    check_counter_range("UNDERRUNS", snapshot.underruns, 0, 0);
    if (snapshot.solve_peak != low.solve_peak && snapshot.solve_peak != high.solve_peak)
      fail($sformatf("soft reset held: SOLVE_PEAK %0d, expected %0d or %0d", snapshot.solve_peak,
                     low.solve_peak, high.solve_peak));

    // counting goes on from the snapshot
    received_groups.delete();
    u_monitor.clear_results();
    framing_expected = 0;
    counter_base = snapshot;

    // the first group that the rules allow after the clearing frame
    @(posedge rx_clk);
    #3.0;
    fork
      u_host.write(REG_CONTROL, 32'h1, 5.0);
      begin
        @(posedge spi_cs_n);
        repeat (10) @(posedge rx_clk);
        send_stream(later);
        rx_idle(2);
      end
    join
    wait_quiet();

    check_counters(expected_counters(), "after soft reset");
    check_last_result(later[$], "after soft reset");
    u_host.check(REG_INT_ENABLE, INT_GROUP_SENT | INT_FALLBACK, "after soft reset");
    u_host.check(REG_CONTROL, 32'h1, "after soft reset");
    u_monitor.print_latency();
  endtask

  task automatic read_counters(output counters_t c);
    logic [31:0] value;
    read_value(REG_GROUPS_RECEIVED, value);
    c.groups_received = value;
    read_value(REG_GROUPS_SENT, value);
    c.groups_sent = value;
    read_value(REG_GROUPS_CORRECTED, value);
    c.groups_corrected = value;
    read_value(REG_GROUPS_UNCORRECTABLE, value);
    c.groups_uncorrectable = value;
    read_value(REG_GROUPS_FALLBACK, value);
    c.groups_fallback = value;
    read_value(REG_BYTES_CORRECTED, value);
    c.bytes_corrected = value;
    read_value(REG_FRAMING_ERRORS, value);
    c.framing_errors = value;
    read_value(REG_UNDERRUNS, value);
    c.underruns = value;
    read_value(REG_SOLVE_PEAK, value);
    c.solve_peak = value;
  endtask

  function automatic void check_counter_range(string name, longint value, longint low, longint high);
    if (value < low || value > high)
      fail($sformatf("soft reset held: %s %0d, expected %0d to %0d", name, value, low, high));
  endfunction

  task automatic test_reset_spi();
    int groups[$];
    int later[$];
    int cuts_write[$] = '{1, 8, 9, 16, 39};
    int cuts_read[$] = '{4, 8, 12, 16, 17, 30, 47};
    logic [31:0] value;

    for (int i = 0; i < 6; i++) groups.push_back(group_index(i));
    for (int i = 6; i < 8; i++) later.push_back(group_index(i));

    // frames cut by spi_cs_n while groups flow
    rx_idle(4);
    fork
      send_stream(groups);
      begin
        foreach (cuts_write[i]) begin
          u_host.write_edges(REG_INT_ENABLE, 32'h1F, cuts_write[i]);
          u_host.check(REG_INT_ENABLE, 32'h0, $sformatf("after a write cut at edge %0d", cuts_write[i]));
        end
        u_host.write_edges(REG_CONTROL, 32'h0, 39);
        u_host.check(REG_CONTROL, 32'h1, "after a write cut at edge 39");
        foreach (cuts_read[i]) begin
          u_host.read_edges(REG_SOLVE_PEAK, cuts_read[i], value);
          u_host.check(REG_ID, ID_VALUE, $sformatf("after a read cut at edge %0d", cuts_read[i]));
        end
        u_host.write(REG_INT_ENABLE, 32'h0A, 0.2);
        u_host.check(REG_INT_ENABLE, 32'h0A, "spi_cs_n up 0.2 ns after the last write edge");
        u_host.write_edges(REG_INT_ENABLE, 32'h15, 48, 24'hFF_FFFF);
        u_host.check(REG_INT_ENABLE, 32'h15, "write frame with 8 extra bits");
        u_host.read_edges(REG_ID, 56, value);
        if (value !== ID_VALUE)
          fail($sformatf("read frame with 8 extra bits: ID 0x%08h", value));
      end
    join

    // rst_n cuts a write frame, which the host clocks on to its end
    fork
      begin
        send_stream(later);
        rx_idle(2);
      end
      begin
        wait_edge(u_monitor.rx_edge + 300);
        #3.3;
        fork
          u_host.write(REG_INT_ENABLE, 32'h1F);
          begin
            #590.0;
            assert_reset();
            #50.0;
            rst_n = 1'b1;
            rx_abort = 1'b0;
            repeat (2) @(posedge rx_clk);
            send_group(group_index(0));
            send_group(group_index(1));
            rx_idle(2);
          end
        join
        u_host.check(REG_INT_ENABLE, 32'h0, "write frame that rst_n cut");
        u_host.check(REG_ID, ID_VALUE, "after the frame that rst_n cut");
      end
    join
    wait_quiet();
    check_counters(expected_counters(), "after rst_n cut a frame");
    u_monitor.print_latency();

    // rst_n with the bus idle, then a write in the first frame allowed
    assert_reset();
    #40.0;
    release_reset();
    #(3.0 * period_ns + 0.1);
    u_host.write(REG_INT_ENABLE, 32'h09);
    u_host.check(REG_INT_ENABLE, 32'h09, "write in the first frame after rst_n");
    u_host.check(REG_ID, ID_VALUE, "after rst_n");
  endtask

  // TEST: REGISTER PORT
  task automatic test_spi();
    int groups[$];
    int sog_edge;
    logic [31:0] value;
    logic [31:0] last[logic [6:0]];
    logic [6:0] aliases[$];
    logic [6:0] counted[$];
    counters_t start;
    counters_t final_counters;
    bit stream_done = 1'b0;
    int reads = 0;
    int between = 0;
    real eighth_edge = 25.0 + 7 * 50.0;        // from the fall of spi_cs_n

    // reset values and reads of unlisted addresses
    for (int a = 0; a < 128; a++)
      u_host.check(7'(a), register_reset_value(7'(a)), "reset value");

    // one group watched through STATUS, then a framing error
    rx_idle(4);
    fork
      begin
        send_group(0);
        rx_idle(2);
      end
      begin
        wait_next_sog(sog_edge);
        wait_edge(sog_edge + 300 - COPY_EARLY);
        u_host.check(REG_STATUS, 32'h2, "group arriving", 32'h3);
        wait_edge(sog_edge + 1400 - COPY_EARLY);
        u_host.check(REG_STATUS, 32'h1, "group committed", 32'h3);
        wait_edge(sog_edge + LATENCY + GROUP_TRANSFERS + 60 - COPY_EARLY);
        u_host.check(REG_STATUS, 32'h0, "group sent", 32'h3);
      end
    join
    wait_quiet();
    send_group(1, 1'b1, 100);
    rx_idle(4);
    wait_quiet();
    groups = '{0};
    value = result_interrupts(groups) | INT_GROUP_SENT | INT_FRAMING;
    u_host.check(REG_INT_STATUS, value, "after one group and one framing error");
    check_irq(1'b0, "INT_ENABLE clear");

    // writes to read-only and unlisted addresses, the latter next to the writable ones
    for (int a = 0; a < 128; a++)
      if (a != REG_CONTROL && a != REG_INT_STATUS && a != REG_INT_ENABLE
          && (!register_listed(7'(a)) ? is_alias(7'(a)) : 1'b1))
        aliases.push_back(7'(a));
    aliases.push_back(7'h7F);
    aliases.push_back(7'h13);
    foreach (aliases[i])
      u_host.write(aliases[i], 32'hFFFF_FFFF);
    u_host.check(REG_ID, ID_VALUE, "after writes to read-only addresses");
    u_host.check(REG_CONTROL, 32'h1, "after writes to read-only addresses");
    u_host.check(REG_INT_STATUS, value, "after writes to read-only addresses");
    u_host.check(REG_INT_ENABLE, 32'h0, "after writes to read-only addresses");
    check_counters(expected_counters(), "after writes to read-only addresses");
    check_last_result(0, "after writes to read-only addresses");
    foreach (aliases[i])
      if (!register_listed(aliases[i]))
        u_host.check(aliases[i], 32'h0, "unlisted address after a write");

    // irq follows each enabled INT_STATUS bit
    for (int b = 0; b < 5; b++) begin
      u_host.write(REG_INT_ENABLE, 32'h1 << b);
      check_irq(value[b], $sformatf("INT_ENABLE bit %0d alone", b));
    end
    u_host.write(REG_INT_ENABLE, ~value & 32'h1F);
    check_irq(1'b0, "INT_ENABLE without the set bits");
    u_host.write(REG_INT_STATUS, ~value);
    u_host.check(REG_INT_STATUS, value, "write of ones to the clear bits");
    u_host.write(REG_INT_ENABLE, 32'hFFFF_FFFF);
    u_host.check(REG_INT_ENABLE, 32'h1F, "INT_ENABLE written with ones");
    check_irq(1'b1, "all enabled");
    for (int b = 0; b < 5; b++)
      if (value[b]) begin
        value[b] = 1'b0;
        u_host.write(REG_INT_STATUS, 32'h1 << b);
        u_host.check(REG_INT_STATUS, value, $sformatf("INT_STATUS bit %0d cleared", b));
        check_irq(value != 0, $sformatf("INT_STATUS bit %0d cleared", b));
      end

    // CONTROL and INT_ENABLE bits
    u_host.write(REG_CONTROL, 32'hFFFF_FFFC);
    u_host.check(REG_CONTROL, 32'h0, "CONTROL written 0xFFFFFFFC");
    u_host.write(REG_CONTROL, 32'h1);
    u_host.check(REG_CONTROL, 32'h1, "CONTROL written 1");
    u_host.write(REG_INT_ENABLE, 32'h0);
    u_host.check(REG_INT_ENABLE, 32'h0, "INT_ENABLE written 0");

    // spi_cs_n up right after the last write edge, at several core_clk phases
    for (int k = 0; k < 8; k++) begin
      real phase;
      real cs_delay;
      logic [31:0] data;
      phase = k * period_ns * 0.37;
      cs_delay = 0.1 + k * 0.85;
      data = 32'((k * 7 + 3) & 5'h1F);
      #(phase);
      u_host.write(REG_INT_ENABLE, data, cs_delay);
      u_host.check(REG_INT_ENABLE, data,
                   $sformatf("spi_cs_n up %0.2f ns after the last write edge", cs_delay));
    end
    u_host.write(REG_INT_ENABLE, 32'h0);

    // counters read while they count
    all_groups(groups);
    start = expected_counters();
    final_counters = start;
    foreach (groups[i]) begin
      final_counters.groups_received++;
      count_solved(final_counters, groups[i]);
      count_drained(final_counters, groups[i]);
    end
    counted = '{REG_BYTES_CORRECTED, REG_GROUPS_RECEIVED, REG_BYTES_CORRECTED, REG_GROUPS_SENT,
                REG_BYTES_CORRECTED, REG_GROUPS_CORRECTED, REG_BYTES_CORRECTED, REG_SOLVE_PEAK,
                REG_BYTES_CORRECTED, REG_GROUPS_FALLBACK, REG_BYTES_CORRECTED, REG_GROUPS_UNCORRECTABLE};
    foreach (counted[i])
      last[counted[i]] = counter_field(start, counted[i]);
    rx_idle(4);
    fork
      begin
        send_stream(groups);
        rx_idle(2);
        wait_quiet();
        stream_done = 1'b1;
      end
      while (!stream_done) begin
        logic [6:0] address;
        address = counted[reads % counted.size()];
        reads++;
        read_value(address, value);
        if (value < last[address] || value > counter_field(final_counters, address))
          fail($sformatf("%s read 0x%08h while counting: before it 0x%08h, at most 0x%08h",
                         register_name(address), value, last[address],
                         counter_field(final_counters, address)));
        else
          last[address] = value;
        if (address == REG_BYTES_CORRECTED && value > counter_field(start, address)
            && value < counter_field(final_counters, address))
          between++;
      end
    join
    note($sformatf("%0d counter reads while groups flowed, %0d of BYTES_CORRECTED between its end values",
                   reads, between));
    if (between == 0)
      fail("no read of BYTES_CORRECTED fell while it counted, so the torn-read check did not run");
    check_counters(expected_counters(), "after counting");
    u_host.check(REG_INT_STATUS, result_interrupts(groups) | INT_GROUP_SENT, "after counting");

    // The read word is copied after the 8th edge, so a group whose rx_sog
    // is sampled 175 ns after that edge is not yet receiving in it, although
    // it is by the 16th edge. send_group samples its first transfer one to
    // two rx_clk periods after the call.
    rx_idle(4);
    fork
      begin
        read_value(REG_STATUS, value);
        if (value[1] !== 1'b0)
          fail($sformatf("STATUS read 0x%08h: RECEIVING set by a group that began after the 8th edge", value));
      end
      begin
        #(eighth_edge + 175.0 - RX_PERIOD);
        send_group(group_index(1));
        rx_idle(2);
      end
    join
    wait_quiet();
    check_counters(expected_counters(), "after the read that a group followed");
    u_monitor.print_latency();
  endtask

  // Unlisted addresses one address bit away from a writable register.
  function automatic bit is_alias(logic [6:0] address);
    for (int b = 0; b < 7; b++)
      if ((address ^ (7'h1 << b)) inside {REG_CONTROL, REG_INT_STATUS, REG_INT_ENABLE})
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] counter_field(counters_t c, logic [6:0] address);
    case (address)
      REG_GROUPS_RECEIVED: return 32'(c.groups_received);
      REG_GROUPS_SENT: return 32'(c.groups_sent);
      REG_GROUPS_CORRECTED: return 32'(c.groups_corrected);
      REG_GROUPS_UNCORRECTABLE: return 32'(c.groups_uncorrectable);
      REG_GROUPS_FALLBACK: return 32'(c.groups_fallback);
      REG_BYTES_CORRECTED: return 32'(c.bytes_corrected);
      REG_FRAMING_ERRORS: return 32'(c.framing_errors);
      REG_UNDERRUNS: return 32'(c.underruns);
      REG_SOLVE_PEAK: return 32'(c.solve_peak);
      default: return 32'h0;
    endcase
  endfunction

  // TEST: OUTPUT FIFO UNDERRUN
  // The search produces one column in five core cycles at best. Above 8 ns
  // that is slower than the tx port takes columns, while the core still
  // takes one input transfer a cycle below 10 ns, so a period in between
  // underruns every group without overrunning the input.
  localparam real PAUSE_NS = 100.0;             // core_clk stop in mid-slot, 10 transfers

  // UNDERRUNS is a 32-bit counter (Registers: counters are 32 bits and wrap
  // at 2^32), so the test drives it past 2^9 and sees every bit up to bit 9
  // carry. At the underrun period a drain takes 255 x 5 core cycles, about
  // 1,163 rx cycles, so groups 1,250 cycles apart leave each drain done
  // before the next slot and each buffer free before the group three places
  // later refills it.
  localparam int CARRY_UNDERRUNS = 520;
  localparam int CARRY_SPACING = 1250;          // rx cycles from rx_sog to rx_sog

  task automatic test_underrun(input int percent);
    int groups[$];
    int sog_edge;

    for (int i = 0; i < 3; i++) groups.push_back(group_index(i));
    core_period = period_ns * percent / 100.0;
    note($sformatf("underrun: core_clk period %0.3f ns", core_period));
    u_monitor.allow_underrun = 1'b1;
    rx_idle(4);
    foreach (groups[i]) begin
      send_group(groups[i]);
      rx_idle(3000 - GROUP_TRANSFERS);
    end
    wait_quiet();
    if (u_monitor.underrun_groups == 0)
      fail($sformatf("no group underran at a core_clk period of %0.3f ns, so the rule went unchecked",
                     core_period));
    check_counters(expected_counters(), "underrun");
    u_host.check(REG_INT_STATUS, INT_GROUP_SENT | INT_UNDERRUN, "underrun");
    u_host.write(REG_INT_ENABLE, INT_UNDERRUN);
    check_irq(1'b1, "UNDERRUN enabled");
    u_host.write(REG_INT_STATUS, INT_UNDERRUN);
    u_host.check(REG_INT_STATUS, INT_GROUP_SENT, "UNDERRUN cleared");
    check_irq(1'b0, "UNDERRUN cleared");

    // back at speed every group leaves whole
    core_period = period_ns;
    u_monitor.allow_underrun = 1'b0;
    #200.0;
    send_group(group_index(3));
    send_group(group_index(4));
    rx_idle(2);
    wait_quiet();
    check_counters(expected_counters(), "after underrun");

    // At speed the drain leads the slot by about 28 transfers, and a column
    // reaches the pins some 13 rx cycles after the search restarts, so
    // core_clk may stop for 100 ns in the middle of a slot.
    fork
      begin
        send_group(group_index(4));
        rx_idle(2);
      end
      begin
        wait_next_sog(sog_edge);
        wait_edge(sog_edge + LATENCY + GROUP_TRANSFERS / 2);
        stop_core_clk();
        #(PAUSE_NS);
        start_core_clk();
      end
    join
    wait_quiet();
    check_counters(expected_counters(), "after core_clk stopped for 100 ns in a slot");

    // The drain fills the output FIFO before the slot begins, so with
    // core_clk stopped from then on the group leaves exactly its 8 columns.
    u_monitor.allow_underrun = 1'b1;
    fork
      begin
        send_group(group_index(5));
        rx_idle(2);
      end
      begin
        wait_next_sog(sog_edge);
        wait_edge(sog_edge + LATENCY - 56);
        stop_core_clk();
        wait_edge(sog_edge + LATENCY + 60);
        start_core_clk();
      end
    join
    wait_quiet();
    if (u_monitor.underrun_transfers.size() == 0 || u_monitor.underrun_transfers[$] != FIFO_TRANSFERS)
      fail($sformatf("core_clk stopped before the slot: underrun at transfer %0d, expected %0d",
                     u_monitor.underrun_transfers.size() ? u_monitor.underrun_transfers[$] : -1,
                     FIFO_TRANSFERS));
    check_counters(expected_counters(), "after core_clk stopped before a slot");

    // Every group underruns until UNDERRUNS has carried into bit 9.
    begin
      int first_count;
      int carry_groups;
      first_count = u_monitor.underrun_groups;
      carry_groups = CARRY_UNDERRUNS - first_count;
      core_period = period_ns * percent / 100.0;
      note($sformatf("underrun: %0d groups %0d rx cycles apart at a core_clk period of %0.3f ns",
                     carry_groups, CARRY_SPACING, core_period));
      for (int i = 0; i < carry_groups; i++) begin
        send_group(group_index(i));
        rx_idle(CARRY_SPACING - GROUP_TRANSFERS);
      end
      wait_quiet();
      if (u_monitor.underrun_groups - first_count != carry_groups)
        fail($sformatf("%0d of %0d groups underran at a core_clk period of %0.3f ns",
                       u_monitor.underrun_groups - first_count, carry_groups, core_period));
      check_counters(expected_counters(), "after UNDERRUNS passed 2^9");
    end
    u_monitor.print_latency();
  endtask

  // TEST: TEST MODE
  // The bench assumes the following of test mode. core_clk drives the rx_clk
  // and spi_sclk roots, and tx_clk forwards the rx_clk root, so it follows
  // core_clk. The test muxes stand ahead of the tx pad registers, so the
  // outputs keep their functional values until the first rising edge of
  // core_clk after test_mode rises. From that edge tx_data[7:0] carry
  // scan_out, which the layout's chains drive, so they are not judged, and
  // the other tx outputs are held low. rst_n reaches every register
  // directly, so a pulse with core_clk stopped, followed by a few capture
  // cycles, leaves the chip as a full reset does.
  localparam real SHIFT_PERIOD = 40.0;          // core_clk in shift mode
  localparam int  CAPTURE_EDGES = 4;            // lets the reset synchronizers release
  localparam int  SNAP_FIRST = 3;               // core_clk edges from the last transfer
  localparam int  SNAP_LAST = 10;
  localparam int  STEP_FIRST = 13;              // core_clk edges from the last transfer, past T
  localparam int  STEP_LAST = 20;
  localparam int  PEAK_READ = 880;              // rx cycles from rx_sog, so the copy precedes the last transfer
  localparam int  SHIFT_ENTRY = 940;            // transfer of the first group arriving when shift starts
  localparam int  SHIFT_CYCLES = 300;           // core_clk cycles of shift with groups arriving
  localparam int  LEAVE_EDGES = 8;              // rx_clk edges from the end of shift to rst_n
  localparam int  SHIFT_RATIO = int'(SHIFT_PERIOD / RX_PERIOD);  // transfers per core_clk cycle in shift

  // Mode pins change with rx_clk and core_clk both low, so that the clock
  // muxes put no edge on the roots. core_clk must be stopped by the caller.
  task automatic set_mode(input logic mode, input logic shift);
    @(negedge rx_clk);
    #0.5;
    test_mode = mode;
    scan_en = shift;
  endtask

  task automatic check_shift_pins(input int edges, input string context_text);
    bit clock_reported = 1'b0;
    bit output_reported = 1'b0;
    repeat (edges) begin
      @(core_clk);
      #1.0;
      if (tx_clk !== core_clk && !clock_reported) begin
        fail($sformatf("%s: tx_clk %b does not follow core_clk %b", context_text, tx_clk, core_clk));
        clock_reported = 1'b1;
      end
      if ({tx_valid, tx_sog, tx_uncorrectable, tx_data[15:8]} !== '0 && !output_reported) begin
        fail($sformatf("%s: tx_valid %b tx_sog %b tx_uncorrectable %b tx_data 0x%04h", context_text,
                       tx_valid, tx_sog, tx_uncorrectable, tx_data));
        output_reported = 1'b1;
      end
    end
  endtask

  // rst_n pulse in test mode with core_clk stopped, then the capture cycles
  // and back to functional mode.
  task automatic reset_in_test_mode();
    set_mode(1'b1, 1'b0);
    assert_reset();
    #20.0;
    if (spi_miso !== 1'b0)
      fail($sformatf("rst_n in test mode: spi_miso %b", spi_miso));
    rst_n = 1'b1;
    rx_abort = 1'b0;
    #20.0;
    start_core_clk();
    check_shift_pins(2 * CAPTURE_EDGES - 1, "capture after rst_n in test mode");
    stop_core_clk();
    set_mode(1'b0, 1'b0);
    start_core_clk();
  endtask

  // Sends a group that a reset will cut, and stops core_clk `edges` rising
  // edges after the rx_clk edge that samples its last transfer.
  task automatic send_and_stop(input int group, input int edges);
    int sog_edge;
    fork
      begin
        send_group(group, 1'b0);
        rx_idle(1);
      end
      begin
        wait_next_sog(sog_edge);
        wait_edge(sog_edge + GROUP_TRANSFERS - 1);
        repeat (edges) @(posedge core_clk);
        core_hold = 1'b1;
      end
    join
    wait (core_stopped);
  endtask

  // SOLVE_PEAK read while the next group arrives, before its own solve.
  task automatic check_peak_early(input string context_text);
    int sog_edge;
    wait_next_sog(sog_edge);
    wait_edge(sog_edge + PEAK_READ);
    u_host.check(REG_SOLVE_PEAK, 32'(expected_counters().solve_peak), context_text);
  endtask

  task automatic test_test_mode();
    logic [18:0] held;
    int sog_edge;
    int later[$];
    int targets[$];
    int victim;
    int checked;
    int arriving[$];

    // shift mode starts while a group leaves
    u_host.write(REG_INT_ENABLE, INT_GROUP_SENT);
    rx_idle(4);
    fork
      begin
        send_group(group_index(0));
        send_group(group_index(1));
        rx_idle(2);
      end
      begin
        wait_next_sog(sog_edge);
        wait_edge(sog_edge + LATENCY + GROUP_TRANSFERS + 300);
      end
    join
    check_irq(1'b1, "group sent before shift mode");
    stop_core_clk();
    fork
      set_mode(1'b1, 1'b1);
      begin
        @(negedge rx_clk);
        held = {tx_valid, tx_sog, tx_uncorrectable, tx_data};
      end
    join
    if (held[18] !== 1'b1)
      fail("shift mode entered with no group leaving, so the hold of the outputs went unchecked");
    #(SHIFT_PERIOD);
    if ({tx_valid, tx_sog, tx_uncorrectable, tx_data} !== held)
      fail($sformatf("shift mode entered: {tx_valid, tx_sog, tx_uncorrectable, tx_data} 0x%05h before the first core_clk edge, expected 0x%05h from before test_mode rose",
                     {tx_valid, tx_sog, tx_uncorrectable, tx_data}, held));
    core_period = SHIFT_PERIOD;
    start_core_clk();
    check_shift_pins(200, "shift mode");

    // rst_n with core_clk stopped, released before functional mode
    stop_core_clk();
    assert_reset();
    #20.0;
    if (spi_miso !== 1'b0)
      fail($sformatf("rst_n in shift mode: spi_miso %b", spi_miso));
    rst_n = 1'b1;
    rx_abort = 1'b0;
    #20.0;
    set_mode(1'b0, 1'b0);
    core_period = period_ns;
    start_core_clk();

    for (int i = 2; i < 5; i++) later.push_back(group_index(i));
    rx_idle(10);
    fork
      begin
        send_stream(later);
        rx_idle(2);
      end
      begin
        u_host.check(REG_GROUPS_SENT, 32'h0, "after shift mode");
        u_host.check(REG_SOLVE_PEAK, 32'h0, "after shift mode");
        u_host.check(REG_INT_STATUS, 32'h0, "after shift mode");
        u_host.check(REG_INT_ENABLE, 32'h0, "after shift mode");
        check_irq(1'b0, "after shift mode");
      end
    join
    wait_quiet();
    check_counters(expected_counters(), "after shift mode");
    check_last_result(later[$], "after shift mode");

    // rst_n in test mode in the cycle of a snapshot or of a column step.
    // The snapshot follows the last transfer by a few core_clk edges. The
    // drain begins a few edges after the solve, and while it fills the
    // output FIFO it steps a column every five edges. Each window is swept
    // edge by edge with a margin on both sides. A stale snapshot would show
    // in SOLVE_PEAK, a stale step in the next group's output.
    victim = group_index(1);
    checked = group_index(2);
    for (int k = SNAP_FIRST; k <= SNAP_LAST; k++)
      targets.push_back(k);
    for (int k = STEP_FIRST; k <= STEP_LAST; k++)
      targets.push_back(case_solve_cycles(victim) + k);
    rx_idle(4);
    foreach (targets[i]) begin
      fork
        send_and_stop(victim, targets[i]);
        check_peak_early(i == 0 ? "before rst_n in test mode"
                                : $sformatf("after rst_n in test mode %0d core_clk edges past the last transfer",
                                            targets[i - 1]));
      join
      reset_in_test_mode();
      rx_idle(10);

      // the next victim follows once this group leaves, so that its drain
      // starts on an empty output FIFO
      if (targets[i] > SNAP_LAST) begin
        fork
          begin
            send_group(checked);
            rx_idle(2);
          end
          begin
            wait_next_sog(sog_edge);
            wait_edge(sog_edge + LATENCY + 32);
          end
        join
      end
    end
    fork
      begin
        send_stream(later);
        rx_idle(2);
      end
      check_peak_early("after the last rst_n in test mode");
    join
    wait_quiet();
    check_counters(expected_counters(), "after rst_n in test mode");
    check_last_result(later[$], "after rst_n in test mode");

    // shift mode while groups arrive, then rst_n after it ends
    // The read channel drives rx_valid and data throughout, which the pins
    // allow in shift. In the layout's netlist shift loads the scan chains
    // from rx_data[7:0], so the chip's state is arbitrary from the end of
    // shift until rst_n and the monitor judges nothing in that gap, its edge
    // checks included.
    u_host.write(REG_INT_ENABLE, INT_GROUP_SENT);
    for (int i = 5; i < 8; i++) arriving.push_back(group_index(i));
    rx_idle(4);
    fork
      begin
        send_stream(arriving);
        rx_idle(2);
      end
      begin
        wait_next_sog(sog_edge);
        wait_edge(sog_edge + SHIFT_ENTRY);
        stop_core_clk();
        set_mode(1'b1, 1'b1);

        // In shift core_clk takes one transfer in four, and the later groups
        // fill the input FIFO only if its edges catch their rx_sog. The first
        // edge comes 20 ns after the start and takes the transfer of rx_clk
        // edge rx_edge + 3.
        while ((u_monitor.rx_edge + 3 - sog_edge) % SHIFT_RATIO != 0)
          #(RX_PERIOD);
        core_period = SHIFT_PERIOD;
        start_core_clk();
        check_shift_pins(2 * SHIFT_CYCLES, "shift mode with groups arriving");

        stop_core_clk();
        u_monitor.armed = 1'b0;
        u_monitor.checking_edges = 1'b0;
        set_mode(1'b0, 1'b0);
        if (rx_valid !== 1'b1)
          fail("shift mode left with rx_valid low, so traffic across its end went unchecked");
        core_period = period_ns;
        start_core_clk();
        repeat (LEAVE_EDGES) @(posedge rx_clk);
        if (rx_valid !== 1'b1)
          fail("rst_n after shift mode with rx_valid low, so traffic up to it went unchecked");
        #3.7;
        assert_reset();
        u_monitor.armed = 1'b1;
        u_monitor.checking_edges = 1'b1;
      end
    join
    #40.0;
    release_reset();

    rx_idle(10);
    fork
      begin
        send_stream(later);
        rx_idle(2);
      end
      begin
        u_host.check(REG_GROUPS_SENT, 32'h0, "after rst_n that followed shift mode");
        u_host.check(REG_SOLVE_PEAK, 32'h0, "after rst_n that followed shift mode");
        u_host.check(REG_INT_STATUS, 32'h0, "after rst_n that followed shift mode");
        u_host.check(REG_INT_ENABLE, 32'h0, "after rst_n that followed shift mode");
        u_host.check(REG_CONTROL, 32'h1, "after rst_n that followed shift mode");
        check_irq(1'b0, "after rst_n that followed shift mode");
      end
    join
    wait_quiet();
    if (u_monitor.sent_groups.size() != later.size())
      fail($sformatf("after rst_n that followed shift mode: %0d groups left whole, expected %0d",
                     u_monitor.sent_groups.size(), later.size()));
    check_counters(expected_counters(), "after rst_n that followed shift mode");
    check_last_result(later[$], "after rst_n that followed shift mode");
    u_monitor.print_latency();
  endtask

  // TEST: SOFT RESET CLEARED WITH ENABLE LOW
  // rx_sog comes with every transfer from before the frame that clears soft
  // reset, with CONTROL.ENABLE low, until well after it, and must be ignored.
  task automatic test_soft_reset_disabled();
    u_host.write(REG_CONTROL, 32'h2);
    rx_idle(20);
    fork
      u_host.write(REG_CONTROL, 32'h0);
      begin
        #(25.0 + 30 * 50.0);
        repeat (200) rx_cycle(1'b1, 1'b1, 16'($urandom));
        rx_idle(5);
      end
    join
    rx_idle(20);
    u_host.check(REG_FRAMING_ERRORS, 32'h0, "rx_sog with ENABLE low around the end of soft reset");
    u_host.check(REG_GROUPS_RECEIVED, 32'h0, "rx_sog with ENABLE low around the end of soft reset");
    u_host.check(REG_INT_STATUS, 32'h0, "rx_sog with ENABLE low around the end of soft reset");
  endtask

  // TEST: INT_STATUS THROUGH A SOFT RESET
  // The write request reaches the core through a toggle and a two-stage
  // synchronizer, so the write lands within four core_clk edges of the 40th
  // SPI edge and irq is low two edges later. The watch starts after eight
  // periods to leave one period for the clock phase and one of margin.
  localparam int IRQ_LOW_CYCLES = 8;

  // A framing error is sampled 2,020 ns after the sweep's rx_clk edge, and
  // the 40th edge of the write of SOFT_RESET 1,975 ns plus the step after
  // it, so the error moves from 45 ns after that edge to 120 ns before it.
  // Steps of 5 ns are shorter than a core_clk period, so one of them puts
  // the error in the core in the first cycle after the write lands.
  localparam int SWEEP_LEAD = 192;              // rx cycles before the short group
  localparam int SWEEP_STEPS = 34;
  localparam real SWEEP_STEP = 5.0;

  bit irq_low_watch = 1'b0;
  string irq_low_context = "";

  always @(negedge core_clk)
    if (irq_low_watch && irq !== 1'b0) begin
      fail($sformatf("%s: irq %b, expected low throughout", irq_low_context, irq));
      irq_low_watch = 1'b0;
    end

  task automatic write_soft_reset(input string context_text, input bit leaving = 1'b0);
    fork
      u_host.write(REG_CONTROL, 32'h3);
      begin
        #(25.0 + 39 * 50.0);
        u_monitor.soft_reset(u_monitor.rx_edge + 12);
        #(IRQ_LOW_CYCLES * period_ns);
        irq_low_context = context_text;
        irq_low_watch = 1'b1;
      end
      check_tx_idle(context_text, leaving);
    join
  endtask

  // TX OUTPUTS AFTER THE WRITE OF SOFT_RESET
  // The write reaches CONTROL at the fourth or fifth core_clk edge after the
  // 40th spi_sclk edge, and the tx outputs are idle from the next edge
  // whether rx_clk runs or not. Called as the write starts.
  localparam int WRITE_ACTED_EDGES = 6;         // core_clk edges after the 40th spi_sclk edge
  localparam real TX_IDLE_MARGIN = 1.0;         // ns past that edge

  task automatic check_tx_idle(input string context_text, input bit leaving = 1'b0);
    #(25.0 + 39 * 50.0);
    if (leaving && tx_valid !== 1'b1)
      fail($sformatf("%s: no group leaving at the 40th spi_sclk edge, so the idle bound went unchecked",
                     context_text));
    repeat (WRITE_ACTED_EDGES) @(posedge core_clk);
    #(TX_IDLE_MARGIN);
    if ({tx_valid, tx_sog, tx_uncorrectable, tx_data} !== '0)
      fail($sformatf("%s: %0.1f ns after the core_clk edge %0d past the 40th spi_sclk edge, tx_valid %b tx_sog %b tx_uncorrectable %b tx_data 0x%04h",
                     context_text, TX_IDLE_MARGIN, WRITE_ACTED_EDGES, tx_valid, tx_sog, tx_uncorrectable,
                     tx_data));
  endtask

  task automatic test_soft_reset_status();
    int first[$];
    int stream[$];
    int later[$];
    int first_sog;
    logic [31:0] expected;

    u_host.check(REG_ID, ID_VALUE, "before soft reset");
    u_host.write(REG_INT_ENABLE, 32'h1F);

    // every enabled event but UNDERRUN
    first = '{group_index(3)};
    rx_idle(4);
    send_group(group_index(2), 1'b1, 100);
    rx_idle(4);
    send_stream(first);
    rx_idle(2);
    wait_quiet();
    expected = result_interrupts(first) | INT_GROUP_SENT | INT_FRAMING;
    u_host.check(REG_INT_STATUS, expected, "before soft reset");
    check_irq(1'b1, "before soft reset");

    // soft reset with a group arriving, one solving and one leaving
    for (int i = 4; i < 8; i++) stream.push_back(group_index(i));
    rx_idle(4);
    fork
      send_stream(stream);
      begin
        wait_next_sog(first_sog);
        wait_edge(first_sog + 3 * GROUP_TRANSFERS + 440 - 198);
        #1.0;
        write_soft_reset("soft reset held over groups in flight");
      end
    join
    u_host.check(REG_INT_STATUS, 32'h0, "first frame after the write of SOFT_RESET");

    // traffic while held, which would set FRAMING if it were taken
    fork
      begin
        rx_idle(10);
        send_group(group_index(8), 1'b0);
        rx_idle(3);
        send_group(group_index(9), 1'b0, 6);
        rx_idle(3);
      end
      begin
        u_host.check(REG_CONTROL, 32'h3, "soft reset held");
        u_host.check(REG_INT_ENABLE, 32'h1F, "soft reset held");
        u_host.check(REG_INT_STATUS, 32'h0, "soft reset held, with traffic");
        u_host.check(REG_ID, ID_VALUE, "soft reset held");
      end
    join
    u_host.check(REG_INT_STATUS, 32'h0, "soft reset held, after traffic");

    // nothing of the aborted groups shows once it ends
    irq_low_context = "after soft reset over groups in flight";
    u_host.write(REG_CONTROL, 32'h1);
    u_host.check(REG_INT_STATUS, 32'h0, "first frame after soft reset");
    rx_idle(200);
    u_host.check(REG_INT_STATUS, 32'h0, "2 us after soft reset");
    u_host.check(REG_STATUS, 32'h0, "after soft reset", 32'h3);
    check_irq(1'b0, "after soft reset");
    irq_low_watch = 1'b0;

    // events set their bits again as usual
    received_groups.delete();
    u_monitor.clear_results();
    framing_expected = 0;
    later = '{group_index(5)};
    send_stream(later);
    send_group(group_index(6), 1'b1, 300);
    rx_idle(4);
    wait_quiet();
    expected = result_interrupts(later) | INT_GROUP_SENT | INT_FRAMING;
    u_host.check(REG_INT_STATUS, expected, "groups after soft reset");
    check_irq(1'b1, "groups after soft reset");

    // a clear while held has nothing to clear
    write_soft_reset("soft reset held with the pipeline idle");
    u_host.check(REG_INT_STATUS, 32'h0, "soft reset held with the pipeline idle");
    u_host.write(REG_INT_STATUS, 32'hFFFF_FFFF);
    u_host.check(REG_INT_STATUS, 32'h0, "write of ones while soft reset held");
    u_host.write(REG_INT_STATUS, expected);
    u_host.check(REG_INT_STATUS, 32'h0, "write of the set bits while soft reset held");
    irq_low_context = "after the second soft reset";
    u_host.write(REG_CONTROL, 32'h1);
    u_host.check(REG_INT_STATUS, 32'h0, "after the second soft reset");
    check_irq(1'b0, "after the second soft reset");
    irq_low_watch = 1'b0;

    // framing errors next to the write of SOFT_RESET leave nothing behind
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real offset;
      string context_text;
      offset = 45.0 - step * SWEEP_STEP;
      context_text = $sformatf("framing error sampled %0.1f ns %s the 40th edge of the write of SOFT_RESET",
                               offset < 0.0 ? -offset : offset, offset < 0.0 ? "before" : "after");
      @(posedge rx_clk);
      fork
        begin
          #(step * SWEEP_STEP);
          write_soft_reset(context_text);
        end
        begin
          rx_idle(SWEEP_LEAD);
          send_group(group_index(step), 1'b0, 8);
          rx_idle(4);
        end
      join
      u_host.write(REG_CONTROL, 32'h1);
      u_host.check(REG_INT_STATUS, 32'h0, context_text);
      irq_low_watch = 1'b0;
    end

    // a framing error after soft reset, then a normal clear
    rx_idle(4);
    send_group(group_index(0), 1'b1, 50);
    rx_idle(4);
    wait_quiet();
    u_host.check(REG_INT_STATUS, INT_FRAMING, "framing error after soft reset");
    check_irq(1'b1, "framing error after soft reset");
    u_host.write(REG_INT_STATUS, INT_FRAMING);
    u_host.check(REG_INT_STATUS, 32'h0, "FRAMING cleared");
    check_irq(1'b0, "FRAMING cleared");
    u_monitor.print_latency();
  endtask

  // TEST: SOFT RESET WITH RX_CLK RUNNING, AT TWO EDGES AND STOPPED
  // The first three soft resets each follow one underrun, the first since
  // the rx_clk domain's last reset, and the fourth follows two. rx_clk runs
  // throughout the first soft reset, gives exactly two rising edges in the
  // second and none in the third and fourth. An odd count leaves the rx_clk
  // side of the underrun toggle at 1, which a reset of its core_clk side
  // alone would take as a new underrun, so the third soft reset would show
  // it again. No soft reset may deliver an underrun again or change UNDERRUNS.
  localparam real RX_STOP_MARGIN = 100.0;       // ns from the end of a CONTROL write to a restart of rx_clk

  task automatic underrun_once(input int group, input logic [31:0] underruns, input string context_text);
    int sog_edge;
    int earlier;

    earlier = u_monitor.underrun_groups;
    u_monitor.allow_underrun = 1'b1;
    rx_idle(4);
    fork
      begin
        send_group(group);
        rx_idle(2);
      end
      begin
        wait_next_sog(sog_edge);
        wait_edge(sog_edge + LATENCY - 56);
        stop_core_clk();
        wait_edge(sog_edge + LATENCY + 60);
        start_core_clk();
      end
    join
    wait_quiet();
    u_monitor.allow_underrun = 1'b0;
    if (u_monitor.underrun_groups != earlier + 1)
      fail($sformatf("%s: %0d groups underran, expected 1", context_text, u_monitor.underrun_groups - earlier));
    u_host.check(REG_UNDERRUNS, underruns, context_text);
    u_host.check(REG_INT_STATUS, INT_UNDERRUN, context_text, INT_UNDERRUN);
    check_irq(1'b1, context_text);
  endtask

  task automatic clear_soft_reset();
    fork
      u_host.write(REG_CONTROL, 32'h1);
      begin
        #(25.0 + 39 * 50.0);
        irq_low_watch = 1'b0;
      end
    join
  endtask

  // Clears soft reset with rx_clk stopped and starts rx_clk only once the
  // write has acted, so that rx_clk gives no edge while SOFT_RESET is 1. The
  // groups follow back to back, the first sampled at the 12th rx_clk edge
  // after spi_cs_n rises.
  task automatic restart_rx_clk(input int groups[$]);
    fork
      clear_soft_reset();
      begin
        #(25.0 + 39 * 50.0);
        repeat (WRITE_ACTED_EDGES) @(posedge core_clk);
        if (spi_cs_n !== 1'b1)
          fail("rx_clk restarted before spi_cs_n rose");
        start_rx_clk();
        repeat (10) @(posedge rx_clk);
        send_stream(groups);
        rx_idle(2);
      end
    join
  endtask

  task automatic test_soft_reset_rx_stopped();
    int order[$];
    int later[$];
    int group;
    logic [31:0] underruns;
    string context_text;

    groups_by_solve(order);
    group = order[$];
    u_host.write(REG_INT_ENABLE, INT_UNDERRUN);
    read_value(REG_UNDERRUNS, underruns);

    // rx_clk running
    context_text = "soft reset with rx_clk running";
    underruns++;
    underrun_once(group, underruns, {"before ", context_text});
    write_soft_reset(context_text);
    rx_idle(20);
    u_host.check(REG_INT_STATUS, 32'h0, {context_text, ", held"});
    clear_soft_reset();
    rx_idle(200);
    u_host.check(REG_INT_STATUS, 32'h0, {"after ", context_text});
    u_host.check(REG_UNDERRUNS, underruns, {"after ", context_text});
    check_irq(1'b0, {"after ", context_text});

    // two rising edges of rx_clk while SOFT_RESET is 1
    context_text = "soft reset with two rx_clk edges";
    underruns++;
    underrun_once(group, underruns, {"before ", context_text});
    rx_idle(4);
    stop_rx_clk();
    write_soft_reset(context_text);
    #(RX_STOP_MARGIN);
    start_rx_clk();
    repeat (2) @(posedge rx_clk);
    stop_rx_clk();
    u_host.check(REG_INT_STATUS, 32'h0, {context_text, ", held"});
    clear_soft_reset();
    #(RX_STOP_MARGIN);
    start_rx_clk();
    rx_idle(200);
    u_host.check(REG_INT_STATUS, 32'h0, {"after ", context_text});
    u_host.check(REG_UNDERRUNS, underruns, {"after ", context_text});
    check_irq(1'b0, {"after ", context_text});

    // rx_clk stopped for the whole soft reset
    context_text = "soft reset with rx_clk stopped";
    underruns++;
    underrun_once(group, underruns, {"before ", context_text});
    rx_idle(4);
    stop_rx_clk();
    write_soft_reset(context_text);
    #(RX_STOP_MARGIN);
    u_host.check(REG_INT_STATUS, 32'h0, {context_text, ", held"});
    clear_soft_reset();
    #(RX_STOP_MARGIN);
    start_rx_clk();
    rx_idle(200);
    u_host.check(REG_INT_STATUS, 32'h0, {"after ", context_text});
    u_host.check(REG_UNDERRUNS, underruns, {"after ", context_text});
    check_irq(1'b0, {"after ", context_text});

    // two underruns cleared, then rx_clk stopped for the whole soft reset
    context_text = "soft reset with rx_clk stopped after two underruns";
    repeat (2) begin
      underruns++;
      underrun_once(group, underruns, {"before ", context_text});
    end
    u_host.write(REG_INT_STATUS, 32'hFFFF_FFFF);
    u_host.check(REG_INT_STATUS, 32'h0, {context_text, ", cleared"});
    rx_idle(4);
    stop_rx_clk();
    write_soft_reset(context_text);
    #(RX_STOP_MARGIN);
    u_host.check(REG_INT_STATUS, 32'h0, {context_text, ", held"});
    later = '{group_index(0)};
    restart_rx_clk(later);
    u_host.check(REG_INT_STATUS, 32'h0, {"after ", context_text}, INT_UNDERRUN);
    u_host.check(REG_UNDERRUNS, underruns, {"after ", context_text});
    wait_quiet();
    u_host.check(REG_INT_STATUS, result_interrupts(later) | INT_GROUP_SENT,
                 {"group after ", context_text});
    u_host.check(REG_UNDERRUNS, underruns, {"group after ", context_text});
    check_irq(1'b0, {"group after ", context_text});
    u_monitor.print_latency();
  endtask

  // TEST: GROUPS AFTER A SOFT RESET WITH RX_CLK STOPPED
  // rx_clk is stopped low for the whole soft reset and starts again once the
  // write that clears it has acted. Every group sent from the 12th rx_clk
  // edge after spi_cs_n rises must leave whole at D, and nothing underruns.
  localparam real SOFT_RESET_HOLD = 500.0;      // ns from the setting write to the clearing one

  task automatic groups_after_rx_stopped(input int earlier[$], input int later[$], input string context_text);
    assert_reset();
    #40.0;
    release_reset();
    rx_idle(10);
    send_stream(earlier);
    rx_idle(2);
    wait_quiet();

    stop_rx_clk();
    write_soft_reset(context_text);
    #(SOFT_RESET_HOLD);
    restart_rx_clk(later);
    wait_quiet();

    if (u_monitor.sent_groups.size() != earlier.size() + later.size())
      fail($sformatf("%s: %0d groups left whole, expected %0d", context_text, u_monitor.sent_groups.size(),
                     earlier.size() + later.size()));
    check_counters(expected_counters(), {"after ", context_text});
    u_host.check(REG_INT_STATUS, result_interrupts(later) | INT_GROUP_SENT, {"after ", context_text});
  endtask

  task automatic test_soft_reset_rx_restart();
    int earlier[$];
    int later[$];
    int sog_edge;

    // rx_clk stopped while a group leaves
    rx_idle(4);
    fork
      begin
        send_group(group_index(0));
        rx_idle(2);
      end
      begin
        wait_next_sog(sog_edge);
        wait_edge(sog_edge + LATENCY + 300);
        stop_rx_clk();
      end
    join
    write_soft_reset("soft reset with rx_clk stopped while a group leaves", 1'b1);
    #(RX_STOP_MARGIN);
    clear_soft_reset();
    #(RX_STOP_MARGIN);
    start_rx_clk();
    rx_idle(20);

    // one clean group before the soft reset
    earlier = '{group_index(0)};
    later = '{group_index(0), group_index(1), group_index(2)};
    groups_after_rx_stopped(earlier, later, "soft reset with rx_clk stopped after one group");

    // nine clean groups before it
    earlier.delete();
    repeat (9) earlier.push_back(group_index(0));
    later = '{group_index(0), group_index(3), group_index(5), group_index(9)};
    groups_after_rx_stopped(earlier, later, "soft reset with rx_clk stopped after nine groups");
    u_monitor.print_latency();
  endtask

  // TEST: RECEIVE PORT RIGHT AFTER RST_N
  // ENABLE is set before each rst_n. An rx_sog sampled at the third rising
  // edge of rx_clk after rst_n rises must be ignored with its transfers, and
  // one sampled at the fourth starts a group. release_reset leaves the bench
  // just after edge 0, and rx_cycle drives each transfer after an edge for
  // the next one to sample.
  //
  // The same holds for rst_n given in shift mode with both clocks running
  // and released as test_mode and scan_en fall. In shift mode the rx_clk
  // pipeline takes rst_n directly, so only the rx_clk reset synchronizer,
  // cleared by rst_n, holds that domain in reset for the two edges after
  // the release.
  task automatic early_group(input int group, input int sog_at, input bit accept,
                             input bit in_shift_mode = 1'b0);
    u_host.write(REG_CONTROL, 32'h1);
    u_host.check(REG_CONTROL, 32'h1, "ENABLE before rst_n");
    rx_idle(2);
    if (in_shift_mode) begin
      stop_core_clk();
      set_mode(1'b1, 1'b1);
      core_period = SHIFT_PERIOD;
      start_core_clk();
      repeat (4) @(posedge core_clk);
      assert_reset();
      repeat (4) @(posedge core_clk);
      core_period = period_ns;
      repeat (4) @(posedge core_clk);
    end else begin
      assert_reset();
      #40.0;
    end
    release_reset(in_shift_mode);
    repeat (sog_at - 2) @(posedge rx_clk);
    send_group(group, accept);
    rx_idle(2);
  endtask

  task automatic early_pair(input int first, input bit in_shift_mode, input string after_text);
    int sog_edge;
    string context_text;

    context_text = {"rx_sog at the third rx_clk edge after ", after_text};
    early_group(group_index(first), 3, 1'b0, in_shift_mode);
    sog_edge = rx_last_sog;
    wait_edge(sog_edge + LATENCY + 20);
    check_counters(expected_counters(), context_text);
    u_host.check(REG_INT_STATUS, 32'h0, context_text);
    u_host.check(REG_STATUS, 32'h0, context_text, 32'h3);

    context_text = {"rx_sog at the fourth rx_clk edge after ", after_text};
    early_group(group_index(first + 1), 4, 1'b1, in_shift_mode);
    wait_quiet();
    if (u_monitor.sent_groups.size() != 1)
      fail($sformatf("%s: %0d groups left, expected 1", context_text, u_monitor.sent_groups.size()));
    check_counters(expected_counters(), context_text);
    check_last_result(group_index(first + 1), context_text);
  endtask

  task automatic test_reset_release();
    early_pair(0, 1'b0, "rst_n");
    early_pair(2, 1'b1, "rst_n in shift mode");
    u_monitor.print_latency();
  endtask

  // RUN
  string test;
  string set_name;
  int percent = 125;
  real watchdog_us = 1000.0;

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  initial begin
    rx_data = 16'h0;
    rx_valid = 1'b0;
    rx_sog = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b1;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      fail("+period_ns is missing");
      period_ns = 7.299;
    end
    if (!$value$plusargs("core_percent=%d", percent))
      percent = 125;
    case (test)
      "workload", "framing", "reset_hard", "reset_soft", "reset_spi", "reset_release", "spi",
      "test_mode", "soft_reset_disabled", "soft_reset_status", "soft_reset_rx_stopped",
      "soft_reset_rx_restart": set_name = "workload";
      "bursts": set_name = "bursts";
      "fallback": set_name = "fallback";
      "underrun": set_name = "clean";
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_bench();
      end
    endcase
    void'($value$plusargs("set=%s", set_name));
    load_cases(set_name);
    if (case_groups == 0)
      finish_bench();

    case (test)
      "spi": watchdog_us = 1500.0;
      "framing": watchdog_us = 800.0;
      "test_mode": watchdog_us = 1500.0;
      "underrun": watchdog_us = 40.0 * (case_groups + 10) + CARRY_UNDERRUNS * CARRY_SPACING * RX_PERIOD / 1000.0;
      default: watchdog_us = 40.0 * (case_groups + 10);
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test, watchdog_us));
        finish_bench();
      end
    join_none

    core_period = period_ns;
    note($sformatf("test %s, core_clk period %0.3f ns", test, period_ns));
    clocks_running = 1'b1;
    #1.0;
    assert_reset(1'b0);
    #50.0;
    check_outputs_idle("end of the power-on reset");
    u_monitor.armed = 1'b1;
    release_reset();
    u_monitor.checking_edges = 1'b1;
    repeat (10) @(posedge rx_clk);

    case (test)
      "workload": test_set(1'b1);
      "bursts", "fallback": test_set(1'b0);
      "framing": test_framing();
      "reset_hard": test_reset_hard();
      "reset_soft": begin
        test_reset_soft();
        test_soft_reset_rx_restart();
      end
      "reset_spi": test_reset_spi();
      "spi": test_spi();
      "underrun": test_underrun(percent);
      "test_mode": test_test_mode();
      // The bench has twelve runs at most, so the INT_STATUS tests follow
      // the other soft reset test in its run, with ENABLE set again.
      "soft_reset_disabled": begin
        test_soft_reset_disabled();
        u_host.write(REG_CONTROL, 32'h1);
        test_soft_reset_status();
        test_soft_reset_rx_stopped();
      end
      "soft_reset_status": test_soft_reset_status();
      "soft_reset_rx_stopped": test_soft_reset_rx_stopped();
      "soft_reset_rx_restart": test_soft_reset_rx_restart();
      "reset_release": test_reset_release();
      default: ;
    endcase
    finish_bench();
  end

endmodule
