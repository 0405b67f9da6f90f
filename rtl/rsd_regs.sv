// Register map, event counters and interrupt.
module rsd_regs (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        reg_wr,
  input  logic [6:0]  reg_wr_addr,
  input  logic [31:0] reg_wr_data,
  input  logic        reg_rd,
  input  logic [6:0]  reg_rd_addr,
  output logic [31:0] reg_rd_word,

  output logic        ctrl_enable,
  output logic        ctrl_soft_reset,

  input  logic        grp_commit,
  input  logic        grp_abort,
  input  logic        drain_done,
  input  logic        underrun,
  input  logic        res_valid,
  input  logic [31:0] res_counts,
  input  logic        res_fallback,
  input  logic        res_uncorrectable,
  input  logic [10:0] res_cycles,
  input  logic        bytes_corrected_valid,
  input  logic [3:0]  bytes_corrected_count,
  input  logic        status_busy,
  input  logic        status_receiving,

  output logic        irq
);

  // ADDRESSES
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_INT_STATUS = 7'h03;
  localparam logic [6:0] ADDR_INT_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_GROUPS_RECEIVED = 7'h08;
  localparam logic [6:0] ADDR_GROUPS_SENT = 7'h09;
  localparam logic [6:0] ADDR_GROUPS_CORRECTED = 7'h0A;
  localparam logic [6:0] ADDR_GROUPS_UNCORRECTABLE = 7'h0B;
  localparam logic [6:0] ADDR_GROUPS_FALLBACK = 7'h0C;
  localparam logic [6:0] ADDR_BYTES_CORRECTED = 7'h0D;
  localparam logic [6:0] ADDR_FRAMING_ERRORS = 7'h0E;
  localparam logic [6:0] ADDR_UNDERRUNS = 7'h0F;
  localparam logic [6:0] ADDR_LAST_RESULT = 7'h10;
  localparam logic [6:0] ADDR_SOLVE_LAST = 7'h11;
  localparam logic [6:0] ADDR_SOLVE_PEAK = 7'h12;

  localparam logic [31:0] CHIP_ID = 32'h5253_4432;

  // EVENTS
  logic       group_corrected;
  logic       group_uncorrectable;
  logic       group_fallback;
  logic [4:0] int_events;

  assign group_corrected = res_valid && !res_uncorrectable && res_counts != '0;
  assign group_uncorrectable = res_valid && res_uncorrectable;
  assign group_fallback = res_valid && res_fallback;

  assign int_events = {group_fallback, underrun, grp_abort, group_uncorrectable, drain_done};

  // CONTROL AND INTERRUPT REGISTERS
  logic [1:0] control;
  logic [4:0] int_status;
  logic [4:0] int_enable;
  logic [4:0] int_clear;

  assign int_clear = (reg_wr && reg_wr_addr == ADDR_INT_STATUS) ? reg_wr_data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      control <= 2'b01;
      int_enable <= '0;
      int_status <= '0;
    end else begin
      if (reg_wr && reg_wr_addr == ADDR_CONTROL) begin
        control <= reg_wr_data[1:0];
      end
      if (reg_wr && reg_wr_addr == ADDR_INT_ENABLE) begin
        int_enable <= reg_wr_data[4:0];
      end
      // Events of a pipeline that soft reset aborts are dropped.
      if (control[1]) begin
        int_status <= '0;
      end else begin
        int_status <= (int_status & ~int_clear) | int_events;
      end
    end
  end

  assign ctrl_enable = control[0];
  assign ctrl_soft_reset = control[1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (int_status & int_enable) != '0;
    end
  end

  // LAST SOLVE
  logic        last_fallback;
  logic        last_uncorrectable;
  logic [31:0] last_result;
  logic [10:0] solve_last;
  logic [10:0] solve_peak;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_fallback <= 1'b0;
      last_uncorrectable <= 1'b0;
      last_result <= '0;
      solve_last <= '0;
      solve_peak <= '0;
    end else if (res_valid) begin
      last_fallback <= res_fallback;
      last_uncorrectable <= res_uncorrectable;
      last_result <= res_counts;
      solve_last <= res_cycles;
      if (res_cycles > solve_peak) begin
        solve_peak <= res_cycles;
      end
    end
  end

  // COUNTERS
  logic [31:0] groups_received;
  logic [31:0] groups_sent;
  logic [31:0] groups_corrected;
  logic [31:0] groups_uncorrectable;
  logic [31:0] groups_fallback;
  logic [31:0] bytes_corrected;
  logic [31:0] framing_errors;
  logic [31:0] underruns;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      groups_received <= '0;
      groups_sent <= '0;
      groups_corrected <= '0;
      groups_uncorrectable <= '0;
      groups_fallback <= '0;
      bytes_corrected <= '0;
      framing_errors <= '0;
      underruns <= '0;
    end else begin
      if (grp_commit) begin
        groups_received <= groups_received + 32'd1;
      end
      if (drain_done) begin
        groups_sent <= groups_sent + 32'd1;
      end
      if (group_corrected) begin
        groups_corrected <= groups_corrected + 32'd1;
      end
      if (group_uncorrectable) begin
        groups_uncorrectable <= groups_uncorrectable + 32'd1;
      end
      if (group_fallback) begin
        groups_fallback <= groups_fallback + 32'd1;
      end
      if (bytes_corrected_valid) begin
        bytes_corrected <= bytes_corrected + 32'(bytes_corrected_count);
      end
      if (grp_abort) begin
        framing_errors <= framing_errors + 32'd1;
      end
      if (underrun) begin
        underruns <= underruns + 32'd1;
      end
    end
  end

  // HELD READ WORD
  // The whole register is copied in one cycle, so a counter that moves while
  // the SPI port shifts it out is never read half old and half new.
  logic [31:0] read_value;

  always_comb begin
    case (reg_rd_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {30'd0, control};
      ADDR_STATUS: read_value = {28'd0, last_uncorrectable, last_fallback, status_receiving, status_busy};
      ADDR_INT_STATUS: read_value = {27'd0, int_status};
      ADDR_INT_ENABLE: read_value = {27'd0, int_enable};
      ADDR_GROUPS_RECEIVED: read_value = groups_received;
      ADDR_GROUPS_SENT: read_value = groups_sent;
      ADDR_GROUPS_CORRECTED: read_value = groups_corrected;
      ADDR_GROUPS_UNCORRECTABLE: read_value = groups_uncorrectable;
      ADDR_GROUPS_FALLBACK: read_value = groups_fallback;
      ADDR_BYTES_CORRECTED: read_value = bytes_corrected;
      ADDR_FRAMING_ERRORS: read_value = framing_errors;
      ADDR_UNDERRUNS: read_value = underruns;
      ADDR_LAST_RESULT: read_value = last_result;
      ADDR_SOLVE_LAST: read_value = {21'd0, solve_last};
      ADDR_SOLVE_PEAK: read_value = {21'd0, solve_peak};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reg_rd_word <= '0;
    end else if (reg_rd) begin
      reg_rd_word <= read_value;
    end
  end

endmodule
