// Scan shift through every row of every chain of a chip netlist, against the chain file.
`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int      CHAINS = 8;
  localparam int      MAX_CYCLES = 16384;
  localparam int      MIN_WINDOW = 256;        // bits compared at the longest measured latency
  localparam int      EXTRA_CYCLES = 300;      // shifted beyond twice the longest chain or latency
  localparam realtime SHIFT_PERIOD = 40ns;
  localparam realtime STROBE = 15ns;           // after the rising edge of core_clk
  localparam realtime DRIVE = 16ns;

  // PINS
  // Shift mode with the functional clocks still running: the clock muxes
  // must keep them away from every register.
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_sog = 1'b0;
  logic        rx_clk = 1'b0;
  logic        scan_en = 1'b1;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_sog;
  wire         tx_uncorrectable;
  wire         tx_clk;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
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
    forever #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #2.5ns;
    forever #5ns rx_clk = ~rx_clk;
  end

  initial begin
    #11ns;
    forever #25ns spi_sclk = ~spi_sclk;
  end

  // CHAIN FILE
  // One word a chain: its rows in bits 31:16 (head flop, scan flops and tx
  // pad register), expected latency in 15:0. The latency counts rising
  // edges of core_clk from the cycle in which a bit is driven on scan_in to
  // the cycle in which it is strobed on scan_out.
  logic [31:0] chain_words[CHAINS];
  int          length[CHAINS];
  int          latency[CHAINS];
  int          cycles;

  initial begin
    string chains_file;
    int    longest;
    longest = 0;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_words[c] = 'x;
    end
    $readmemh(chains_file, chain_words);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_words[c]) || chain_words[c][15:0] == 0) begin
        $fatal(1, "scan_shift: %s has no entry for chain %0d", chains_file, c);
      end
      length[c] = chain_words[c][31:16];
      latency[c] = chain_words[c][15:0];
      if (latency[c] > longest) begin
        longest = latency[c];
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    cycles = 2 * longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
  end

  // PATTERNS
  // Each chain gets its own PRBS31 stream, so a chain that is cut, too long,
  // too short, inverted or crossed with another one matches at no latency or
  // at the wrong one.
  logic scan_in_bits[CHAINS][MAX_CYCLES];
  logic scan_out_bits[CHAINS][MAX_CYCLES];

  function automatic logic [30:0] prbs_next(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    logic [30:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 31'h2545_F491 ^ (31'(c + 1) * 31'h0765_4321);
      for (int t = 0; t < MAX_CYCLES; t++) begin
        state = prbs_next(state);
        scan_in_bits[c][t] = state[0];
      end
    end
  end

  // SHIFT
  // Outputs are strobed and inputs driven within the tester's 16 ns after the
  // rising edge, so the falling-edge flops at a chain's head take scan_in in
  // the cycle in which it is driven. The tx outputs that carry no chain are
  // held low by their test muxes from the first rising edge on.
  int held_errors = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1ns;
    repeat (4) @(posedge core_clk);
    for (int t = 0; t < cycles; t++) begin
      @(posedge core_clk);
      #(STROBE);
      for (int c = 0; c < CHAINS; c++) begin
        scan_out_bits[c][t] = tx_data[c];
      end
      if ({tx_data[15:8], tx_valid, tx_sog, tx_uncorrectable} !== '0) begin
        held_errors++;
        if (held_errors <= 4) begin
          $display("FAIL held outputs at cycle %0d: tx_data[15:8] %h tx_valid %b tx_sog %b tx_uncorrectable %b",
                   t, tx_data[15:8], tx_valid, tx_sog, tx_uncorrectable);
        end
      end
      #(DRIVE - STROBE);
      for (int c = 0; c < CHAINS; c++) begin
        rx_data[c] = scan_in_bits[c][t];
      end
    end
    check_chains();
  end

  // CHECKS
  int failures = 0;

  function automatic bit matches_at(input int c, input int shift);
    for (int t = shift; t < cycles; t++) begin
      if (scan_out_bits[c][t] !== scan_in_bits[c][t - shift]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chains();
    for (int c = 0; c < CHAINS; c++) begin
      int    mismatches = 0;
      int    unknowns = 0;
      int    first_mismatch = -1;
      int    found = 0;
      string measured = "";
      for (int t = latency[c]; t < cycles; t++) begin
        if ($isunknown(scan_out_bits[c][t])) begin
          unknowns++;
        end
        if (scan_out_bits[c][t] !== scan_in_bits[c][t - latency[c]]) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = t;
          end
        end
      end
      for (int shift = 0; shift <= cycles - MIN_WINDOW; shift++) begin
        if (matches_at(c, shift)) begin
          found++;
          measured = {measured, $sformatf(" %0d", shift)};
        end
      end
      if (found == 0) begin
        measured = " none";
      end
      $display("scan_shift: chain %0d (rx_data[%0d] to tx_data[%0d]) %0d rows, latency expected %0d, measured%s; %0d of %0d bits wrong, %0d unknown",
               c, c, c, length[c], latency[c], measured, mismatches, cycles - latency[c], unknowns);
      if (mismatches > 0) begin
        failures++;
        $display("FAIL chain %0d: latency measured%s, expected %0d from the chain file; first wrong bit at cycle %0d",
                 c, measured, latency[c], first_mismatch);
      end else if (found != 1) begin
        failures++;
        $display("FAIL chain %0d: the pattern matches at %0d latencies", c, found);
      end
    end
    if (held_errors > 0) begin
      $display("FAIL held outputs: %0d of %0d cycles not low", held_errors, cycles);
    end
    if (failures > 0 || held_errors > 0) begin
      $error("scan_shift: FAILED, %0d of %0d chains, held outputs wrong in %0d cycles", failures, CHAINS, held_errors);
    end else begin
      $display("scan_shift: PASSED, %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  endtask

endmodule
