// Testbench of the SPI slave and the register map with a mode 0 host.
`timescale 1ns / 1ps

module tb_rsd_spi;

  // CLOCKS AND RESET
  localparam realtime CORE_PERIOD = 7.299ns;
  localparam realtime SCLK_HALF = 25ns;
  localparam realtime MOSI_DELAY = 12ns;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset_sync_q;
  logic reset_n;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  rsd_sync u_reset_sync (
    .clk     (core_clk),
    .reset_n (rst_n),
    .d       (1'b1),
    .q       (reset_sync_q)
  );

  assign reset_n = test_mode ? rst_n : reset_sync_q;

  // DEVICE UNDER TEST
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        reg_wr;
  logic [6:0]  reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic        reg_rd;
  logic [6:0]  reg_rd_addr;
  logic [31:0] reg_rd_word;
  logic        ctrl_enable;
  logic        ctrl_soft_reset;
  logic        irq;

  logic        grp_commit = 1'b0;
  logic        grp_abort = 1'b0;
  logic        drain_done = 1'b0;
  logic        underrun = 1'b0;
  logic        res_valid = 1'b0;
  logic [31:0] res_counts = '0;
  logic        res_fallback = 1'b0;
  logic        res_uncorrectable = 1'b0;
  logic [10:0] res_cycles = '0;
  logic        bytes_corrected_valid = 1'b0;
  logic [3:0]  bytes_corrected_count = '0;
  logic        status_busy = 1'b0;
  logic        status_receiving = 1'b0;

  rsd_spi u_spi (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .spi_clk     (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .reg_wr      (reg_wr),
    .reg_wr_addr (reg_wr_addr),
    .reg_wr_data (reg_wr_data),
    .reg_rd      (reg_rd),
    .reg_rd_addr (reg_rd_addr),
    .reg_rd_word (reg_rd_word)
  );

  rsd_regs u_regs (
    .clk                   (core_clk),
    .reset_n               (reset_n),
    .reg_wr                (reg_wr),
    .reg_wr_addr           (reg_wr_addr),
    .reg_wr_data           (reg_wr_data),
    .reg_rd                (reg_rd),
    .reg_rd_addr           (reg_rd_addr),
    .reg_rd_word           (reg_rd_word),
    .ctrl_enable           (ctrl_enable),
    .ctrl_soft_reset       (ctrl_soft_reset),
    .grp_commit            (grp_commit),
    .grp_abort             (grp_abort),
    .drain_done            (drain_done),
    .underrun              (underrun),
    .res_valid             (res_valid),
    .res_counts            (res_counts),
    .res_fallback          (res_fallback),
    .res_uncorrectable     (res_uncorrectable),
    .res_cycles            (res_cycles),
    .bytes_corrected_valid (bytes_corrected_valid),
    .bytes_corrected_count (bytes_corrected_count),
    .status_busy           (status_busy),
    .status_receiving      (status_receiving),
    .irq                   (irq)
  );

  // CHECKS
  int failures = 0;
  int passed = 0;
  int failed = 0;
  string test_name = "";

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s at %0t", test_name, what, $time);
    end
  endtask

  task automatic check_word(input logic [31:0] seen, input logic [31:0] expected, input string what);
    if (seen !== expected) begin
      failures++;
      $display("FAIL %s: %s read 0x%08x, expected 0x%08x at %0t", test_name, what, seen, expected, $time);
    end
  endtask

  int failures_at_start;

  task automatic begin_test(input string name);
    test_name = name;
    failures_at_start = failures;
  endtask

  task automatic end_test();
    if (failures == failures_at_start) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d checks)", test_name, failures - failures_at_start);
    end
  endtask

  // MISO LAUNCH MONITOR
  // spi_miso may change only at a rising edge of spi_sclk or at an edge of
  // spi_cs_n, never at the falling edge in between.
  realtime last_rise = 0;
  realtime last_cs_edge = 0;

  always @(spi_miso) begin
    if ($realtime != last_rise && $realtime != last_cs_edge && rst_n) begin
      failures++;
      $display("FAIL %s: spi_miso changed at %0t, last rising edge at %0t", test_name, $realtime, last_rise);
    end
  end

  int write_strobes = 0;
  int read_strobes = 0;

  always @(posedge core_clk) begin
    if (reg_wr === 1'b1) begin
      write_strobes++;
    end
    if (reg_rd === 1'b1) begin
      read_strobes++;
    end
  end

  // HELD READ WORD AGE
  // The word crosses into spi_sclk without a synchronizer, so it must have
  // settled long before the 16th edge loads it.
  realtime last_word_change = 0;
  realtime held_word_age = 0;

  always @(reg_rd_word) begin
    last_word_change = $realtime;
  end

  // HOST MODEL
  // Bit k of a frame goes on spi_mosi before rising edge k and is sampled
  // there; spi_miso is sampled by the host at the same edge.
  realtime edge_time[1:64];
  realtime cs_lead = 30ns;                 // spi_cs_n fall to the first rising edge

  task automatic spi_frame(
    input  int             edges,
    input  logic [63:0]    mosi_bits,
    output logic [63:0]    miso_bits,
    input  realtime        cs_rise_delay,
    input  int             cut_after
  );
    miso_bits = '0;
    spi_mosi = mosi_bits[63];
    last_cs_edge = $realtime;
    spi_cs_n = 1'b0;
    #1ps;
    check(spi_miso === 1'b0, "spi_miso low and driven when spi_cs_n falls");
    #(cs_lead - 1ps);
    for (int k = 1; k <= edges; k++) begin
      miso_bits[64 - k] = spi_miso;
      last_rise = $realtime;
      edge_time[k] = $realtime;
      if (k == 16) begin
        held_word_age = $realtime - last_word_change;
      end
      spi_sclk = 1'b1;
      if (k == cut_after) begin
        break;
      end
      if (k == edges) begin
        break;
      end
      #(MOSI_DELAY);
      spi_mosi = mosi_bits[63 - k];
      #(SCLK_HALF - MOSI_DELAY);
      spi_sclk = 1'b0;
      #(SCLK_HALF);
    end
    if (cs_rise_delay < SCLK_HALF) begin
      #(cs_rise_delay);
      last_cs_edge = $realtime;
      spi_cs_n = 1'b1;
      #(SCLK_HALF - cs_rise_delay);
      spi_sclk = 1'b0;
    end else begin
      #(SCLK_HALF);
      spi_sclk = 1'b0;
      #(cs_rise_delay - SCLK_HALF);
      last_cs_edge = $realtime;
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #60ns;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] miso_bits;
    spi_frame(40, {1'b0, address, data, 24'd0}, miso_bits, 30ns, 0);
    check(miso_bits[63:24] == '0, "spi_miso low during a write");
  endtask

  task automatic spi_write_timed(input logic [6:0] address, input logic [31:0] data, input realtime cs_rise_delay);
    logic [63:0] miso_bits;
    spi_frame(40, {1'b0, address, data, 24'd0}, miso_bits, cs_rise_delay, 0);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] miso_bits;
    spi_frame(48, {1'b1, address, 56'd0}, miso_bits, 30ns, 0);
    check(miso_bits[63:48] == '0, "spi_miso low during command and turnaround");
    check(held_word_age >= 350ns, $sformatf("held read word stable for %0t before the 16th edge", held_word_age));
    data = miso_bits[47:16];
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    spi_read(address, data);
    check_word(data, expected, what);
  endtask

  // EVENTS
  // Events change at the falling edge of core_clk and are taken at the next
  // rising edge.
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse(ref logic event_signal);
    @(negedge core_clk);
    event_signal = 1'b1;
    @(negedge core_clk);
    event_signal = 1'b0;
  endtask

  task automatic solve_result(input logic [31:0] counts, input logic fallback, input logic uncorrectable, input logic [10:0] cycles);
    @(negedge core_clk);
    res_valid = 1'b1;
    res_counts = counts;
    res_fallback = fallback;
    res_uncorrectable = uncorrectable;
    res_cycles = cycles;
    @(negedge core_clk);
    res_valid = 1'b0;
    res_counts = $urandom;
    res_fallback = 1'b0;
    res_uncorrectable = 1'b0;
    res_cycles = 11'($urandom);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    #50ns;
    rst_n = 1'b1;
    #100ns;
  endtask

  // BYTES_CORRECTED HISTORY
  // The value of the counter after every core_clk edge, for the torn read
  // check.
  logic [31:0] bytes_model = '0;
  realtime     history_time[$];
  logic [31:0] history_value[$];
  bit          recording = 1'b0;

  always @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      bytes_model <= '0;
    end else if (bytes_corrected_valid) begin
      bytes_model <= bytes_model + 32'(bytes_corrected_count);
    end
  end

  always @(negedge core_clk) begin
    if (recording) begin
      history_time.push_back($realtime);
      history_value.push_back(bytes_model);
    end
  end

  // REGISTER TABLE
  typedef struct {
    logic [6:0]  address;
    logic [31:0] reset_value;
    logic [31:0] writable;
    string       name;
  } register_t;

  register_t registers[17] = '{
    '{7'h00, 32'h5253_4432, 32'h0, "ID"},
    '{7'h01, 32'h1, 32'h3, "CONTROL"},
    '{7'h02, 32'h0, 32'h0, "STATUS"},
    '{7'h03, 32'h0, 32'h0, "INT_STATUS"},
    '{7'h04, 32'h0, 32'h1F, "INT_ENABLE"},
    '{7'h08, 32'h0, 32'h0, "GROUPS_RECEIVED"},
    '{7'h09, 32'h0, 32'h0, "GROUPS_SENT"},
    '{7'h0A, 32'h0, 32'h0, "GROUPS_CORRECTED"},
    '{7'h0B, 32'h0, 32'h0, "GROUPS_UNCORRECTABLE"},
    '{7'h0C, 32'h0, 32'h0, "GROUPS_FALLBACK"},
    '{7'h0D, 32'h0, 32'h0, "BYTES_CORRECTED"},
    '{7'h0E, 32'h0, 32'h0, "FRAMING_ERRORS"},
    '{7'h0F, 32'h0, 32'h0, "UNDERRUNS"},
    '{7'h10, 32'h0, 32'h0, "LAST_RESULT"},
    '{7'h11, 32'h0, 32'h0, "SOLVE_LAST"},
    '{7'h12, 32'h0, 32'h0, "SOLVE_PEAK"},
    '{7'h7F, 32'h0, 32'h0, "unlisted 0x7F"}
  };

  function automatic int register_index(input logic [6:0] address);
    for (int i = 0; i < 16; i++) begin
      if (registers[i].address == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  // TESTS
  logic [31:0] data;
  logic [63:0] miso_bits;
  int          strobes_before;

  initial begin
    #40ns;
    rst_n = 1'b1;
    #100ns;

    // Reset values of every address
    begin_test("reset values");
    check(irq === 1'b0, "irq low after reset");
    check(ctrl_enable === 1'b1 && ctrl_soft_reset === 1'b0, "CONTROL outputs after reset");
    for (int address = 0; address < 128; address++) begin
      int index;
      logic [31:0] expected;
      index = register_index(7'(address));
      expected = (index >= 0) ? registers[index].reset_value : 32'd0;
      spi_read(7'(address), data);
      check_word(data, expected, $sformatf("address 0x%02x", address));
    end
    end_test();

    // Writable bits, read-only registers and unlisted addresses
    begin_test("register access");
    for (int i = 0; i < 17; i++) begin
      logic [31:0] previous_value;
      spi_read(registers[i].address, previous_value);
      spi_write(registers[i].address, 32'hFFFF_FFFF);
      expect_read(registers[i].address, (previous_value & ~registers[i].writable) | registers[i].writable,
                  $sformatf("%s after writing ones", registers[i].name));
      spi_write(registers[i].address, 32'h0);
      expect_read(registers[i].address, previous_value & ~registers[i].writable,
                  $sformatf("%s after writing zeros", registers[i].name));
    end
    spi_write(7'h01, 32'h2);
    check(ctrl_enable === 1'b0 && ctrl_soft_reset === 1'b1, "CONTROL outputs follow the register");
    spi_write(7'h01, 32'h1);
    check(ctrl_enable === 1'b1 && ctrl_soft_reset === 1'b0, "CONTROL outputs back to ENABLE");
    for (int address = 0; address < 128; address++) begin
      spi_write(7'(address), 32'hA5A5_5A5A);
    end
    for (int address = 0; address < 128; address++) begin
      int index;
      logic [31:0] expected;
      index = register_index(7'(address));
      expected = (index >= 0) ? (registers[index].reset_value & ~registers[index].writable) | (32'hA5A5_5A5A & registers[index].writable) : 32'd0;
      expect_read(7'(address), expected, $sformatf("address 0x%02x after writing every address", address));
    end
    spi_write(7'h01, 32'h1);
    spi_write(7'h04, 32'h0);
    end_test();

    // Every event, counter and result register
    begin_test("events and counters");
    apply_reset();
    pulse(grp_commit);
    pulse(grp_commit);
    pulse(drain_done);
    pulse(grp_abort);
    pulse(underrun);
    pulse(underrun);
    pulse(underrun);
    solve_result(32'h0000_0000, 1'b0, 1'b0, 11'd300);
    solve_result(32'h0300_0000, 1'b0, 1'b0, 11'd1118);
    solve_result(32'hF000_0000, 1'b1, 1'b1, 11'd900);
    solve_result(32'h8888_8888, 1'b1, 1'b0, 11'd862);
    @(negedge core_clk);
    bytes_corrected_valid = 1'b1;
    bytes_corrected_count = 4'd8;
    @(negedge core_clk);
    bytes_corrected_count = 4'd3;
    @(negedge core_clk);
    bytes_corrected_count = 4'd0;
    @(negedge core_clk);
    bytes_corrected_valid = 1'b0;
    bytes_corrected_count = 4'd7;
    status_busy = 1'b1;
    core_cycles(2);
    expect_read(7'h08, 32'd2, "GROUPS_RECEIVED");
    expect_read(7'h09, 32'd1, "GROUPS_SENT");
    expect_read(7'h0A, 32'd2, "GROUPS_CORRECTED");
    expect_read(7'h0B, 32'd1, "GROUPS_UNCORRECTABLE");
    expect_read(7'h0C, 32'd2, "GROUPS_FALLBACK");
    expect_read(7'h0D, 32'd11, "BYTES_CORRECTED");
    expect_read(7'h0E, 32'd1, "FRAMING_ERRORS");
    expect_read(7'h0F, 32'd3, "UNDERRUNS");
    expect_read(7'h10, 32'h8888_8888, "LAST_RESULT");
    expect_read(7'h11, 32'd862, "SOLVE_LAST");
    expect_read(7'h12, 32'd1118, "SOLVE_PEAK");
    expect_read(7'h02, 32'h5, "STATUS with BUSY and LAST_FALLBACK");
    expect_read(7'h03, 32'h1F, "INT_STATUS");
    status_busy = 1'b0;
    status_receiving = 1'b1;
    solve_result(32'h0000_0000, 1'b0, 1'b1, 11'd5);
    expect_read(7'h02, 32'hA, "STATUS with RECEIVING and LAST_UNCORRECTABLE");
    expect_read(7'h12, 32'd1118, "SOLVE_PEAK keeps the longest solve");
    expect_read(7'h11, 32'd5, "SOLVE_LAST");
    status_receiving = 1'b0;
    check(irq === 1'b0, "irq low with INT_ENABLE clear");
    spi_write(7'h04, 32'h04);
    check(irq === 1'b1, "irq high with FRAMING enabled");
    spi_write(7'h03, 32'h1B);
    check(irq === 1'b1, "irq high while FRAMING is set");
    expect_read(7'h03, 32'h04, "INT_STATUS after clearing the other bits");
    spi_write(7'h03, 32'h04);
    check(irq === 1'b0, "irq low after FRAMING is cleared");
    expect_read(7'h03, 32'h00, "INT_STATUS after clearing FRAMING");
    pulse(underrun);
    core_cycles(2);
    check(irq === 1'b0, "irq low for an event that is not enabled");
    spi_write(7'h04, 32'h08);
    check(irq === 1'b1, "irq high when the pending event is enabled");
    spi_write(7'h04, 32'h00);
    check(irq === 1'b0, "irq low when the enable is cleared");
    end_test();

    // A clearing write meets the event that sets the same bit
    begin_test("INT_STATUS write and event in one cycle");
    apply_reset();
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      logic [4:0] expected;
      fork
        spi_write(7'h03, 32'h1F);
        begin
          @(negedge core_clk iff reg_wr === 1'b1);
          case (bit_index)
            0: drain_done = 1'b1;
            1: begin res_valid = 1'b1; res_uncorrectable = 1'b1; end
            2: grp_abort = 1'b1;
            3: underrun = 1'b1;
            default: begin res_valid = 1'b1; res_fallback = 1'b1; end
          endcase
          @(negedge core_clk);
          drain_done = 1'b0;
          res_valid = 1'b0;
          res_uncorrectable = 1'b0;
          res_fallback = 1'b0;
          grp_abort = 1'b0;
          underrun = 1'b0;
        end
      join
      expected = 5'd1 << bit_index;
      expect_read(7'h03, {27'd0, expected}, $sformatf("INT_STATUS bit %0d set in the cycle of its clear", bit_index));
      spi_write(7'h03, 32'h1F);
      expect_read(7'h03, 32'h0, "INT_STATUS cleared by the next write");
    end
    end_test();

    // Reads of a counter that moves in every cycle
    begin_test("counter read while counting");
    apply_reset();
    recording = 1'b1;
    for (int read_index = 0; read_index < 40; read_index++) begin
      bit found;
      fork
        begin
          for (int cycle = 0; cycle < 500; cycle++) begin
            @(negedge core_clk);
            bytes_corrected_valid = 1'b1;
            bytes_corrected_count = (read_index % 4 == 0) ? 4'd8 : 4'($urandom_range(0, 8));
          end
          @(negedge core_clk);
          bytes_corrected_valid = 1'b0;
        end
        begin
          #((read_index % 10) * 0.731ns);
          spi_read(7'h0D, data);
        end
      join
      found = 1'b0;
      for (int i = 0; i < history_time.size(); i++) begin
        if (history_time[i] >= edge_time[8] && history_time[i] <= edge_time[16] && history_value[i] == data) begin
          found = 1'b1;
        end
      end
      check(found, $sformatf("BYTES_CORRECTED read 0x%08x is a value it held between the 8th and 16th edges", data));
      history_time.delete();
      history_value.delete();
    end
    recording = 1'b0;

    // A carry through every byte in the cycle of the copy. The counter is
    // run up to 0x00FFFFF8 and then moves by 8 in the copy cycle and the
    // next one, so a copy split over two cycles reads a mixed value.
    apply_reset();
    @(negedge core_clk);
    bytes_corrected_valid = 1'b1;
    bytes_corrected_count = 4'd8;
    wait (bytes_model == 32'h00FF_FFF8);
    @(negedge core_clk);
    bytes_corrected_valid = 1'b0;
    check(bytes_model == 32'h00FF_FFF8, "BYTES_CORRECTED run up to 0x00FFFFF8");
    fork
      spi_read(7'h0D, data);
      begin
        @(negedge core_clk iff reg_rd === 1'b1);
        bytes_corrected_valid = 1'b1;
        repeat (2) @(negedge core_clk);
        bytes_corrected_valid = 1'b0;
      end
    join
    check_word(data, 32'h00FF_FFF8, "BYTES_CORRECTED copied in the cycle of a carry through every byte");
    expect_read(7'h0D, 32'h0100_0008, "BYTES_CORRECTED after the carry");
    end_test();

    // spi_cs_n rises as early as the pins allow after a write's last edge
    begin_test("spi_cs_n rise right after the last write edge");
    apply_reset();
    for (int phase = 0; phase < 10; phase++) begin
      automatic realtime delays[4] = '{0.001ns, 0.5ns, 3ns, 20ns};
      foreach (delays[d]) begin
        logic [31:0] pattern;
        pattern = 32'($urandom_range(1, 31));
        #(phase * 0.7299ns);
        strobes_before = write_strobes;
        spi_write_timed(7'h04, pattern, delays[d]);
        check(write_strobes == strobes_before + 1, "one write strobe");
        expect_read(7'h04, pattern, $sformatf("INT_ENABLE, phase %0d, spi_cs_n %0t after the edge", phase, delays[d]));
      end
    end
    spi_write(7'h04, 32'h0);
    end_test();

    // Frames cut by spi_cs_n at every edge do nothing
    begin_test("frame cut by spi_cs_n");
    apply_reset();
    for (int cut = 1; cut < 40; cut++) begin
      strobes_before = write_strobes;
      spi_frame(40, {1'b0, 7'h04, 32'h0000_001F, 24'd0}, miso_bits, 10ns, cut);
      check(write_strobes == strobes_before, $sformatf("no write strobe for a write cut after edge %0d", cut));
    end
    for (int cut = 1; cut < 48; cut++) begin
      strobes_before = read_strobes;
      spi_frame(48, {1'b1, 7'h00, 56'd0}, miso_bits, 10ns, cut);
      check(read_strobes == strobes_before + (cut >= 8 ? 1 : 0), $sformatf("read strobes for a read cut after edge %0d", cut));
      check(miso_bits[63:48] == '0, "spi_miso low in a cut read");
    end
    expect_read(7'h04, 32'h0, "INT_ENABLE untouched by cut writes");
    expect_read(7'h00, 32'h5253_4432, "ID read after cut frames");
    end_test();

    // Bits beyond the frame are ignored
    begin_test("long frames");
    strobes_before = write_strobes;
    spi_frame(56, {1'b0, 7'h04, 32'h0000_0015, 24'hFF_FFFF}, miso_bits, 30ns, 0);
    check(write_strobes == strobes_before + 1, "one write strobe for a 56-edge write");
    spi_frame(60, {1'b1, 7'h04, 56'd0}, miso_bits, 30ns, 0);
    check_word(miso_bits[47:16], 32'h15, "INT_ENABLE in a 60-edge read");
    check(miso_bits[15:4] == '0, "spi_miso low after the 48th edge");
    spi_write(7'h04, 32'h0);
    end_test();

    // rst_n asserted inside a frame
    begin_test("frame cut by rst_n");
    apply_reset();
    for (int cut = 5; cut < 40; cut += 7) begin
      spi_write(7'h01, 32'h2);
      fork
        spi_frame(40, {1'b0, 7'h01, 32'h0000_0003, 24'd0}, miso_bits, 30ns, 0);
        begin
          wait (edge_time[cut] > 0);
          #10ns;
          rst_n = 1'b0;
          #40ns;
          rst_n = 1'b1;
        end
      join
      expect_read(7'h01, 32'h1, $sformatf("CONTROL at its reset value after rst_n at edge %0d", cut));
      for (int k = 1; k <= 64; k++) begin
        edge_time[k] = 0;
      end
    end
    for (int cut = 3; cut < 48; cut += 11) begin
      spi_write(7'h04, 32'h1F);
      fork
        spi_frame(48, {1'b1, 7'h00, 56'd0}, miso_bits, 30ns, 0);
        begin
          wait (edge_time[cut] > 0);
          #10ns;
          rst_n = 1'b0;
          #40ns;
          rst_n = 1'b1;
        end
      join
      check(miso_bits[47:16] == '0 || cut >= 16, $sformatf("no data from a read cut by rst_n at edge %0d", cut));
      expect_read(7'h04, 32'h0, "INT_ENABLE at its reset value");
      for (int k = 1; k <= 64; k++) begin
        edge_time[k] = 0;
      end
    end
    end_test();

    // The first frame after rst_n, spi_cs_n falling 3 core_clk cycles later
    begin_test("first frame after rst_n");
    cs_lead = 25ns;
    for (int phase = 0; phase < 8; phase++) begin
      rst_n = 1'b0;
      #(50ns + phase * 0.9ns);
      rst_n = 1'b1;
      #(3 * CORE_PERIOD + 0.1ns);
      spi_write(7'h04, 32'h0000_0011 + 32'(phase));
      expect_read(7'h04, 32'h0000_0011 + 32'(phase), $sformatf("write in the first frame, phase %0d", phase));
      rst_n = 1'b0;
      #(50ns + phase * 0.9ns);
      rst_n = 1'b1;
      #(3 * CORE_PERIOD + 0.1ns);
      expect_read(7'h00, 32'h5253_4432, $sformatf("read in the first frame, phase %0d", phase));
    end
    cs_lead = 30ns;
    end_test();

    // rst_n released inside a frame: the frame is not served
    begin_test("rst_n released inside a frame");
    apply_reset();
    spi_write(7'h04, 32'h3);
    fork
      spi_frame(40, {1'b0, 7'h04, 32'h0000_001F, 24'd0}, miso_bits, 30ns, 0);
      begin
        rst_n = 1'b0;
        #100ns;
        rst_n = 1'b1;
      end
    join
    expect_read(7'h04, 32'h0, "INT_ENABLE untouched by a frame that began in reset");
    end_test();

    // Summary
    $display("rsd_spi: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "rsd_spi testbench failed");
    end
    $finish;
  end

endmodule
