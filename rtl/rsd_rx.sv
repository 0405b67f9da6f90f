// Receive port: pad capture, framing, input FIFO and write words for the fill buffer.
module rsd_rx (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sog,
  input  logic        control_enable,     // core_clk domain
  output logic        slot_claim,         // rx_clk domain
  output logic        slot_drop,          // rx_clk domain

  input  logic        core_clk,
  input  logic        reset_n,
  output logic        xfer_valid,
  output logic [15:0] xfer_data,
  output logic [1:0]  xfer_quarter,
  output logic        xfer_first_col,
  output logic        xfer_last,
  output logic        wr_en,
  output logic        wr_half,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        grp_start,
  output logic        grp_commit,
  output logic        grp_abort,
  output logic        receiving,
  input  logic        test_mode           // read by the assertions alone
);

  localparam logic [9:0] LAST_TRANSFER = 10'd1019;

  // PAD CAPTURE
  logic [15:0] pad_data;
  logic        pad_valid;
  logic        pad_sog;

  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      pad_valid <= 1'b0;
      pad_sog <= 1'b0;
    end else begin
      pad_valid <= rx_valid;
      pad_sog <= rx_sog;
    end
  end

  always_ff @(posedge rx_clk) begin
    pad_data <= rx_data;
  end

  // FRAMING
  logic       enable_synced;
  logic       in_group;
  logic [9:0] transfer_index;
  logic       group_begin;
  logic       group_cut;
  logic       group_lost;
  logic       group_continue;
  logic       group_end;

  // The synchronizer leaves reset disabled, so that rx_sog counts only once
  // CONTROL.ENABLE has been seen high: a soft reset cleared with ENABLE low
  // then starts no group. After rst_n, ENABLE (reset value 1) arrives with
  // the fourth rx_clk edge, the first at which a group is accepted.
  rsd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clk     (rx_clk),
    .reset_n (rx_reset_n),
    .d       (control_enable),
    .q       (enable_synced)
  );

  // An rx_sog inside a group only counts while enabled. Otherwise the
  // transfer is ordinary data and the group completes.
  assign group_begin = pad_valid & pad_sog & enable_synced;
  assign group_cut = in_group & group_begin;
  assign group_lost = in_group & ~pad_valid;
  assign group_continue = in_group & pad_valid & ~group_begin;
  assign group_end = group_continue & (transfer_index == LAST_TRANSFER);

  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      in_group <= 1'b0;
      transfer_index <= '0;
      slot_claim <= 1'b0;
      slot_drop <= 1'b0;
    end else begin
      if (group_begin) begin
        in_group <= 1'b1;
        transfer_index <= 10'd1;
      end else if (group_lost || group_end) begin
        in_group <= 1'b0;
      end else if (group_continue) begin
        transfer_index <= transfer_index + 10'd1;
      end
      slot_claim <= group_begin;
      slot_drop <= group_cut | group_lost;
    end
  end

  // INPUT FIFO
  // A cut group and the first transfer of the next one share one entry
  // (abort and first both set), so the FIFO takes at most one entry a cycle.
  logic        push;
  logic [18:0] push_entry;
  logic [18:0] head;
  logic        head_empty;
  logic        head_pop;
  logic [3:0]  input_fifo_free;          // unused, the port never stalls
  logic [3:0]  input_fifo_count;         // unused

  assign push = group_begin | group_continue | group_lost;
  assign push_entry = {group_cut | group_lost, group_end, group_begin, pad_data};

  rsd_async_fifo #(
    .WIDTH (19)
  ) u_input_fifo (
    .write_clk     (rx_clk),
    .write_reset_n (rx_reset_n),
    .write_en      (push),
    .write_data    (push_entry),
    .write_free    (input_fifo_free),
    .read_clk      (core_clk),
    .read_reset_n  (reset_n),
    .read_en       (head_pop),
    .read_data     (head),
    .read_empty    (head_empty),
    .read_count    (input_fifo_count),
    .test_mode     (test_mode)
  );

  // ENTRY STAGE
  logic        head_abort;
  logic        head_last;
  logic        head_first;
  logic        head_split;
  logic        abort_sent;
  logic        entry_abort;
  logic        entry_valid;
  logic        entry_first;
  logic        entry_last;
  logic [15:0] entry_data;

  assign head_abort = head[18];
  assign head_last = head[17];
  assign head_first = head[16];

  // A shared abort-and-first entry is taken in two cycles: grp_abort in the
  // first, the new group's first transfer in the second.
  assign head_split = head_abort & head_first & ~abort_sent;
  assign head_pop = ~head_empty & ~head_split;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      abort_sent <= 1'b0;
      entry_abort <= 1'b0;
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
    end else begin
      abort_sent <= ~head_empty & head_split;
      entry_abort <= ~head_empty & head_abort & (~head_first | ~abort_sent);
      entry_valid <= head_pop & (~head_abort | head_first);
      entry_first <= head_first;
      entry_last <= head_last;
    end
  end

  always_ff @(posedge core_clk) begin
    entry_data <= head[15:0];
  end

  // COLUMN COUNT
  logic        group_open;
  logic        take;
  logic [7:0]  next_column;
  logic [1:0]  next_quarter;
  logic [7:0]  column;
  logic [1:0]  quarter;
  logic [15:0] earlier_data;

  // Transfers outside an open group are leftovers of a group cut by a reset
  // of one domain alone, and are skipped.
  assign take = entry_valid & (entry_first | group_open);
  assign column = entry_first ? 8'd0 : next_column;
  assign quarter = entry_first ? 2'd0 : next_quarter;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      group_open <= 1'b0;
      next_column <= '0;
      next_quarter <= '0;
      xfer_valid <= 1'b0;
      xfer_quarter <= '0;
      xfer_first_col <= 1'b0;
      xfer_last <= 1'b0;
      wr_en <= 1'b0;
      wr_half <= 1'b0;
      wr_addr <= '0;
      grp_start <= 1'b0;
      grp_commit <= 1'b0;
      grp_abort <= 1'b0;
    end else begin
      if (take) begin
        next_column <= column + 8'(quarter == 2'd3);
        next_quarter <= quarter + 2'd1;
      end
      if (take && entry_first) begin
        group_open <= 1'b1;
      end else if (entry_abort || (take && entry_last)) begin
        group_open <= 1'b0;
      end
      xfer_valid <= take;
      xfer_quarter <= quarter;
      xfer_first_col <= (column == 8'd0);
      xfer_last <= take & entry_last;
      wr_en <= take & quarter[0];
      wr_half <= quarter[1];
      wr_addr <= column;
      grp_start <= take & entry_first;
      grp_commit <= take & entry_last;
      grp_abort <= entry_abort & group_open;
    end
  end

  assign receiving = group_open;

  always_ff @(posedge core_clk) begin
    xfer_data <= entry_data;
    if (take && !quarter[0]) begin
      earlier_data <= entry_data;
    end
    wr_data <= {entry_data, earlier_data};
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

  always @(posedge core_clk) begin
    if (reset_n && !test_mode && !checks_rest) begin
      last_in_place: assert (!(take && entry_last) || (column == 8'd254 && quarter == 2'd3));
    end
  end
`endif

endmodule
