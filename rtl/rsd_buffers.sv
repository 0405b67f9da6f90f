// Three rotating group buffers of two SRAMs each, with their port stations and read capture.
module rsd_buffers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        wr_en,
  input  logic        wr_half,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        grp_commit,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        drain_done,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        busy,
  input  logic        test_mode           // read by the assertions alone
);

  localparam int BUFFERS = 3;

  // BUFFER ROLES
  // One-hot indices rotate upwards. A read in the cycle of drain_done still
  // targets the buffer being released.
  logic [BUFFERS-1:0] fill_select;
  logic [BUFFERS-1:0] drain_select;
  logic [1:0]         pending;
  logic [1:0]         pending_next;

  assign pending_next = pending + 2'(grp_commit) - 2'(drain_done);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_select <= 3'b001;
      drain_select <= 3'b001;
      pending <= '0;
      busy <= 1'b0;
    end else begin
      if (grp_commit) begin
        fill_select <= {fill_select[1:0], fill_select[2]};
      end
      if (drain_done) begin
        drain_select <= {drain_select[1:0], drain_select[2]};
      end
      pending <= pending_next;
      busy <= (pending_next != 2'd0);
    end
  end

  // READ PIPELINE
  // Station, SRAM access and capture take three cycles and the merge
  // station a fourth, which sets the read latency.
  logic [BUFFERS-1:0] read_station;
  logic [BUFFERS-1:0] read_access;
  logic [BUFFERS-1:0] read_captured;
  logic [63:0]        captured [BUFFERS];
  logic [63:0]        merged;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_station <= '0;
      read_access <= '0;
      read_captured <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_station <= rd_en ? drain_select : '0;
      read_access <= read_station;
      read_captured <= read_access;
      rd_valid <= |read_captured;
    end
  end

  // BUFFERS
  logic [BUFFERS-1:0] write_a;
  logic [BUFFERS-1:0] write_b;
  logic [BUFFERS-1:0] read_hit;

  for (genvar k = 0; k < BUFFERS; k++) begin : u_buf
    logic        station_enable_a;
    logic        station_enable_b;
    logic        station_write_a;
    logic        station_write_b;
    logic        station_read_a;
    logic        station_read_b;
    logic [7:0]  station_addr_a;
    logic [7:0]  station_addr_b;
    logic [31:0] station_wdata;
    logic [31:0] rdata_a;
    logic [31:0] rdata_b;

    // WRITE PRIORITY
    assign write_a[k] = wr_en & fill_select[k] & ~wr_half;
    assign write_b[k] = wr_en & fill_select[k] & wr_half;
    assign read_hit[k] = rd_en & drain_select[k];

    // STATION
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        station_enable_a <= 1'b0;
        station_enable_b <= 1'b0;
        station_write_a <= 1'b0;
        station_write_b <= 1'b0;
        station_read_a <= 1'b0;
        station_read_b <= 1'b0;
      end else begin
        station_enable_a <= write_a[k] | read_hit[k];
        station_enable_b <= write_b[k] | read_hit[k];
        station_write_a <= write_a[k];
        station_write_b <= write_b[k];
        station_read_a <= read_hit[k] & ~write_a[k];
        station_read_b <= read_hit[k] & ~write_b[k];
      end
    end

    always_ff @(posedge clk) begin
      station_addr_a <= write_a[k] ? wr_addr : rd_addr;
      station_addr_b <= write_b[k] ? wr_addr : rd_addr;
      station_wdata <= wr_data;
    end

    // SRAMS
    rsd_sram_256x32 u_sram_a (
      .clk    (clk),
      .enable (station_enable_a),
      .write  (station_write_a),
      .read   (station_read_a),
      .addr   (station_addr_a),
      .wdata  (station_wdata),
      .rdata  (rdata_a)
    );

    rsd_sram_256x32 u_sram_b (
      .clk    (clk),
      .enable (station_enable_b),
      .write  (station_write_b),
      .read   (station_read_b),
      .addr   (station_addr_b),
      .wdata  (station_wdata),
      .rdata  (rdata_b)
    );

    // READ CAPTURE
    // Nothing may sit between the macro outputs and these flops, because
    // the clock-to-output alone takes 5.3 ns at the slow corner.
    always_ff @(posedge clk) begin
      captured[k] <= {rdata_b, rdata_a};
    end
  end

  // MERGE STATION
  always_comb begin
    merged = '0;
    for (int k = 0; k < BUFFERS; k++) begin
      merged = merged | ({64{read_captured[k]}} & captured[k]);
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= merged;
  end

  // ASSERTIONS
  // They check functional rules, which hold from a reset in functional mode
  // on. In test mode core_clk clocks both domains and scan shift replaces
  // the state, so each check rests from the rise of test_mode until the
  // next reset of its domain. Neither the checks nor their flag are built.
`ifndef SYNTHESIS
  logic checks_rest = 1'b0;

  always @(posedge test_mode or negedge reset_n) begin
    checks_rest <= reset_n;
  end

  // A fill write and a drain read never meet on one SRAM. A read never
  // targets the buffer being filled before its group is committed, so it
  // never reads a column that the fill has yet to write.
  always @(posedge clk) begin
    if (reset_n && !test_mode && !checks_rest) begin
      write_read_apart: assert (((write_a | write_b) & read_hit) == '0);
      read_after_commit: assert (!rd_en || pending != 2'd0);
    end
  end
`endif

endmodule
