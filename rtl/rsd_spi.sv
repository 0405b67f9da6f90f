// SPI mode 0 slave with toggle requests into the core clock domain.
module rsd_spi (
  input  logic        core_clk,
  input  logic        reset_n,           // core_clk domain
  input  logic        rst_n,             // pad reset, before its synchronizer
  input  logic        test_mode,

  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        reg_wr,
  output logic [6:0]  reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic        reg_rd,
  output logic [6:0]  reg_rd_addr,
  input  logic [31:0] reg_rd_word
);

  // FRAME RESET
  // The frame logic stays in reset after rst_n until spi_cs_n has been seen
  // high, so that a frame cut by rst_n is never resumed half way. Once armed,
  // the falling edge of spi_cs_n releases it, because spi_clk does not run
  // between frames and a synchronizer on it would swallow the first bits.
  logic cs_high_seen;
  logic armed;
  logic frame_reset_n;

  rsd_sync u_cs_sync (
    .clk     (core_clk),
    .reset_n (rst_n),
    .d       (spi_cs_n),
    .q       (cs_high_seen)
  );

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (cs_high_seen) begin
      armed <= 1'b1;
    end
  end

  // Released by the falling edge of spi_cs_n, since spi_sclk stops between
  // frames; the release is timed as recovery against spi_sclk.
  logic frame_run;

  assign frame_run = armed & ~spi_cs_n;

  rsd_test_mux u_frame_reset_bypass (
    .in0    (frame_run),
    .in1    (reset_n),
    .select (test_mode),
    .out    (frame_reset_n)
  );

  // FRAME LOGIC
  logic [5:0]  bit_count;                // rising edges seen in this frame
  logic        read_frame;
  logic [37:0] mosi_shift;
  logic [31:0] miso_shift;

  always_ff @(posedge spi_clk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      bit_count <= '0;
      read_frame <= 1'b0;
      mosi_shift <= '0;
    end else begin
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd0) begin
        read_frame <= spi_mosi;
      end
      mosi_shift <= {mosi_shift[36:0], spi_mosi};
    end
  end

  // The held read word has been stable since the core copied it after the
  // 8th edge, so it is sampled here without a synchronizer.
  always_ff @(posedge spi_clk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      miso_shift <= '0;
    end else if (read_frame && bit_count == 6'd15) begin
      miso_shift <= reg_rd_word;
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[31];

  // HOLDING REGISTERS AND REQUESTS
  // These keep their value when spi_cs_n rises, so a write whose last bit
  // has been sampled completes whatever the host does next.
  logic        write_toggle;
  logic        read_toggle;
  logic [6:0]  write_address;
  logic [31:0] write_data;
  logic [6:0]  read_address;
  logic        write_last_edge;
  logic        read_request_edge;

  assign write_last_edge = !read_frame && bit_count == 6'd39;
  assign read_request_edge = read_frame && bit_count == 6'd7;

  always_ff @(posedge spi_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_toggle <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else if (write_last_edge) begin
      write_toggle <= ~write_toggle;
      write_address <= mosi_shift[37:31];
      write_data <= {mosi_shift[30:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_toggle <= 1'b0;
      read_address <= '0;
    end else if (read_request_edge) begin
      read_toggle <= ~read_toggle;
      read_address <= {mosi_shift[5:0], spi_mosi};
    end
  end

  // CORE SIDE
  logic write_level;
  logic write_seen;
  logic read_level;
  logic read_seen;

  rsd_sync u_write_sync (
    .clk     (core_clk),
    .reset_n (reset_n),
    .d       (write_toggle),
    .q       (write_level)
  );

  rsd_sync u_read_sync (
    .clk     (core_clk),
    .reset_n (reset_n),
    .d       (read_toggle),
    .q       (read_level)
  );

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
    end else begin
      write_seen <= write_level;
      read_seen <= read_level;
      reg_wr <= write_level ^ write_seen;
      reg_rd <= read_level ^ read_seen;
    end
  end

  assign reg_wr_addr = write_address;
  assign reg_wr_data = write_data;
  assign reg_rd_addr = read_address;

endmodule
