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
  // Inputs sit at their idle levels, test inputs low.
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
  logic checking = 1'b0;
  realtime release_time;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(RESET_AT);
    rst_n = 1'b0;
    #(SETTLE);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.3ns;
    rst_n = 1'b1;
    release_time = $realtime;
    repeat (RUN_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 3);
    finish_run();
  end

  // CHECKS
  // Every output must be 0 or 1. Those with a specified idle level must
  // also hold it, since no group or SPI frame is sent.
  int samples = 0;
  int unknown_samples = 0;
  int idle_errors = 0;
  int clock_edges = 0;
  realtime first_unknown = -1.0;
  string first_unknown_outputs = "";

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(tx_data)) names = {names, " tx_data"};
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
        string names;
        samples++;
        names = unknown_outputs();
        if (names != "") begin
          unknown_samples++;
          if (first_unknown < 0.0) begin
            first_unknown = $realtime;
            first_unknown_outputs = names;
          end
        end else if (tx_valid !== 1'b0 || tx_sog !== 1'b0 || tx_uncorrectable !== 1'b0
                     || tx_data !== 16'h0000 || irq !== 1'b0) begin
          idle_errors++;
          if (idle_errors <= 5) begin
            $display("FAIL outputs not idle at %0t: tx_valid %b tx_sog %b tx_uncorrectable %b tx_data %h irq %b",
                     $realtime, tx_valid, tx_sog, tx_uncorrectable, tx_data, irq);
          end
        end
      end
    end
  end

  // tx_clk must follow rx_clk through the reset.
  always @(posedge tx_clk) begin
    if (checking) begin
      clock_edges++;
    end
  end

  task automatic finish_run();
    int expected_edges;
    expected_edges = int'(($realtime - RESET_AT - SETTLE) / RX_PERIOD) - 1;
    $display("reset_x: rst_n low at %0t, released at %0t, checked to %0t every %0t",
             RESET_AT, release_time, $realtime, SAMPLE_PERIOD);
    $display("reset_x: %0d samples, %0d with unknown outputs, %0d not idle, %0d tx_clk edges",
             samples, unknown_samples, idle_errors, clock_edges);
    if (unknown_samples > 0) begin
      $display("FAIL first unknown at %0t:%s", first_unknown, first_unknown_outputs);
    end
    if (clock_edges < expected_edges) begin
      $display("FAIL tx_clk rose %0d times, expected at least %0d", clock_edges, expected_edges);
    end
    if (unknown_samples > 0 || idle_errors > 0 || clock_edges < expected_edges || samples == 0) begin
      $error("reset_x: FAILED");
    end else begin
      $display("reset_x: PASSED");
    end
    $finish;
  endtask

endmodule
