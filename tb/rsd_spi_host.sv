`timescale 1ns/1ps

module rsd_spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import rsd_tb_pkg::*;

  // BUS TIMING
  localparam real HALF_PERIOD = 25.0;           // 20 MHz
  localparam real CS_LEAD = 25.0;               // spi_cs_n fall to the first rising edge
  localparam real MOSI_DELAY = 10.0;            // after the rising edge, within 20 ns
  localparam real CS_RISE_DELAY = 12.0;         // after the last rising edge, within 20 ns
  localparam real CS_HIGH = 60.0;               // between frames, at least 50 ns

  bit busy = 1'b0;
  bit unknown_seen = 1'b0;
  int frames = 0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // FRAME
  // Shifts out the first `edges` bits of `out_bits`, MSB first, and samples
  // spi_miso just before each rising edge, which is the value the slave
  // launched after the previous rising edge. `cs_delay` places the rise of
  // spi_cs_n after the last rising edge, and `lead` the first rising edge
  // after the fall.
  task automatic frame(input logic [63:0] out_bits, input int edges, output logic [63:0] in_bits,
                       input real cs_delay = CS_RISE_DELAY, input real lead = CS_LEAD,
                       input real gap = CS_HIGH);
    if (busy)
      fail("SPI host: two frames overlap in the bench");
    busy = 1'b1;
    frames++;
    unknown_seen = 1'b0;
    in_bits = '0;

    spi_cs_n = 1'b0;
    spi_mosi = out_bits[63];
    #(lead);
    for (int i = 0; i < edges; i++) begin
      in_bits[63 - i] = spi_miso;
      if ($isunknown(spi_miso) && !unknown_seen) begin
        fail($sformatf("SPI frame %0d: spi_miso unknown before rising edge %0d", frames, i + 1));
        unknown_seen = 1'b1;
      end
      spi_sclk = 1'b1;
      if (i == edges - 1)
        break;
      #(MOSI_DELAY);
      spi_mosi = out_bits[62 - i];
      #(HALF_PERIOD - MOSI_DELAY);
      spi_sclk = 1'b0;
      #(HALF_PERIOD);
    end

    if (cs_delay < HALF_PERIOD) begin
      #(cs_delay);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(HALF_PERIOD - cs_delay);
      spi_sclk = 1'b0;
    end else begin
      #(HALF_PERIOD);
      spi_sclk = 1'b0;
      #(cs_delay - HALF_PERIOD);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
    end
    #(gap);
    busy = 1'b0;
  endtask

  // Frame that stops after `edges` rising edges, before the frame is complete
  // or after it (extra bits).
  task automatic write_edges(input logic [6:0] address, input logic [31:0] data, input int edges,
                             input logic [23:0] extra = '1, input real cs_delay = CS_RISE_DELAY,
                             input real lead = CS_LEAD);
    logic [63:0] in_bits;
    frame({1'b0, address, data, extra}, edges, in_bits, cs_delay, lead);
    if (in_bits[63:56] !== 8'h00)
      fail($sformatf("SPI write %s: spi_miso not low during the command (0x%02h)",
                     register_name(address), in_bits[63:56]));
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data,
                       input real cs_delay = CS_RISE_DELAY, input real lead = CS_LEAD);
    write_edges(address, data, 40, '1, cs_delay, lead);
  endtask

  task automatic read_edges(input logic [6:0] address, input int edges, output logic [31:0] data,
                            input real cs_delay = CS_RISE_DELAY, input real lead = CS_LEAD);
    logic [63:0] in_bits;
    frame({1'b1, address, 56'h0}, edges, in_bits, cs_delay, lead);
    data = in_bits[47:16];
    if (edges >= 16 && in_bits[63:48] !== 16'h0000)
      fail($sformatf("SPI read %s: spi_miso not low during the command and turnaround (0x%04h)",
                     register_name(address), in_bits[63:48]));
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data,
                      input real cs_delay = CS_RISE_DELAY, input real lead = CS_LEAD);
    read_edges(address, 48, data, cs_delay, lead);
  endtask

  task automatic check(input logic [6:0] address, input logic [31:0] expected,
                       input string context_text = "", input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s%s read 0x%08h, expected 0x%08h (mask 0x%08h)",
                     context_text == "" ? "" : {context_text, ": "}, register_name(address),
                     data, expected, mask));
  endtask

endmodule
