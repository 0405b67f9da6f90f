// Chip outputs known from the assertion of rst_n on, started from an unknown state.
`timescale 1ns / 1ps

module tb_reset_x;

  localparam realtime CORE_PERIOD = 7.299ns;
  localparam realtime RX_PERIOD = 10ns;
  localparam realtime SPI_PERIOD = 50ns;
  localparam realtime RESET_AT = 2ns;
  localparam int      RESET_CYCLES = 8;         // core_clk cycles with rst_n low
  localparam int      RUN_CYCLES = 400;         // core_clk cycles after the release
  localparam realtime SETTLE = 1ns;             // checks start this long after rst_n falls
  localparam realtime SAMPLE_PERIOD = 0.5ns;

  // PINS
  // Inputs sit at their idle levels, test inputs low until the second reset.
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
  logic        rst_n = 1'b1;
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
  // spi_sclk runs although spi_cs_n stays high, so that every clock root
  // toggles during and after the reset.
  initial begin
    #3.1ns;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #5ns;
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end

  initial begin
    #7.7ns;
    forever #(SPI_PERIOD / 2) spi_sclk = ~spi_sclk;
  end

  // RESET
  // The functional reset comes first. The second one puts the chip into
  // test mode with scan_en low while rst_n is low, so that every register
  // is held when the clock muxes switch, and then captures with core_clk on
  // every root.
  logic    checking = 1'b0;
  logic    in_test_mode = 1'b0;
  realtime release_time[2];
  realtime phase_start[2];
  realtime phase_end[2];

  task automatic reset_and_run(input int phase);
    rst_n = 1'b0;
    phase_start[phase] = $realtime;
    #(SETTLE);
    checking = 1'b1;
    if (phase == 1) begin
      test_mode = 1'b1;
      #(SETTLE);
      in_test_mode = 1'b1;
    end
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.3ns;
    rst_n = 1'b1;
    release_time[phase] = $realtime;
    repeat (RUN_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 3);
    phase_end[phase] = $realtime;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(RESET_AT);
    reset_and_run(0);
    reset_and_run(1);
    finish_run();
  end

  // CHECKS
  // Every output must be 0 or 1, and those with a specified idle level must
  // hold it, since no group or SPI frame is sent. Only delay cells and a pad
  // driver lie between a tx pad register and its pad, so each tx output
  // stands for its register. In test mode tx_data[7:0] carry the chains'
  // last flops through their pad registers, and a flop without a reset may
  // capture an unknown value there, so they are judged only while rst_n
  // holds the pad registers. The test muxes hold the other tx outputs low.
  int      samples = 0;
  int      unknown_samples = 0;
  int      idle_errors = 0;
  int      scan_out_unknown = 0;
  int      clock_edges[2];
  realtime first_unknown = -1.0;
  string   first_unknown_outputs = "";

  function automatic string unknown_outputs(input logic [15:0] judged_data);
    string names = "";
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (judged_data[bit_index] && $isunknown(tx_data[bit_index])) names = {names, $sformatf(" tx_data[%0d]", bit_index)};
    end
    if ($isunknown(tx_valid)) names = {names, " tx_valid"};
    if ($isunknown(tx_sog)) names = {names, " tx_sog"};
    if ($isunknown(tx_uncorrectable)) names = {names, " tx_uncorrectable"};
    if ($isunknown(tx_clk)) names = {names, " tx_clk"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown(spi_miso)) names = {names, " spi_miso"};
    return names;
  endfunction

  initial begin
    #(SAMPLE_PERIOD / 2);
    forever begin
      #(SAMPLE_PERIOD);
      if (checking) begin
        logic [15:0] judged_data;
        string names;
        judged_data = (in_test_mode && rst_n) ? 16'hFF00 : 16'hFFFF;
        samples++;
        if (in_test_mode && rst_n && $isunknown(tx_data[7:0])) begin
          scan_out_unknown++;
        end
        names = unknown_outputs(judged_data);
        if (names != "") begin
          unknown_samples++;
          if (first_unknown < 0.0) begin
            first_unknown = $realtime;
            first_unknown_outputs = names;
          end
        end else if (tx_valid !== 1'b0 || tx_sog !== 1'b0 || tx_uncorrectable !== 1'b0
                     || (tx_data & judged_data) !== 16'h0000 || irq !== 1'b0) begin
          idle_errors++;
          if (idle_errors <= 5) begin
            $display("FAIL outputs not idle at %0t%s: tx_valid %b tx_sog %b tx_uncorrectable %b tx_data %h irq %b",
                     $realtime, in_test_mode ? " in test mode" : "", tx_valid, tx_sog, tx_uncorrectable, tx_data, irq);
          end
        end
      end
    end
  end

  // tx_clk must follow its root through both resets: rx_clk, and core_clk
  // in test mode.
  always @(posedge tx_clk) begin
    if (checking) begin
      clock_edges[in_test_mode]++;
    end
  end

  task automatic finish_run();
    int    expected_edges[2];
    bit    clock_short = 1'b0;
    string phase_name[2] = '{"functional", "test mode"};
    expected_edges[0] = int'((phase_end[0] - phase_start[0] - SETTLE) / RX_PERIOD) - 1;
    expected_edges[1] = int'((phase_end[1] - phase_start[1] - 2 * SETTLE) / CORE_PERIOD) - 1;
    for (int phase = 0; phase < 2; phase++) begin
      $display("reset_x: %s: rst_n low at %0t, released at %0t, checked to %0t, %0d tx_clk edges",
               phase_name[phase], phase_start[phase], release_time[phase], phase_end[phase], clock_edges[phase]);
      if (clock_edges[phase] < expected_edges[phase]) begin
        $display("FAIL tx_clk rose %0d times in the %s reset, expected at least %0d", clock_edges[phase],
                 phase_name[phase], expected_edges[phase]);
        clock_short = 1'b1;
      end
    end
    $display("reset_x: %0d samples every %0t, %0d with unknown outputs, %0d not idle", samples, SAMPLE_PERIOD,
             unknown_samples, idle_errors);
    $display("reset_x: tx_data[7:0] unknown in %0d test mode samples after the release, not judged", scan_out_unknown);
    if (unknown_samples > 0) begin
      $display("FAIL first unknown at %0t:%s", first_unknown, first_unknown_outputs);
    end
    if (unknown_samples > 0 || idle_errors > 0 || clock_short || samples == 0) begin
      $error("reset_x: FAILED");
    end else begin
      $display("reset_x: PASSED");
    end
    $finish;
  endtask

endmodule
