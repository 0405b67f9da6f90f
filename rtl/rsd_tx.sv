// Transmit port: output FIFO, slot timers, slot sequencer and tx pad registers.
module rsd_tx (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        of_wr,
  input  logic [65:0] of_data,
  output logic [3:0]  of_free,
  output logic        underrun,           // core_clk pulse, once per group

  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        slot_claim,
  input  logic        slot_drop,
  input  logic        test_mode,
  input  logic [7:0]  scan_out,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sog,
  output logic        tx_uncorrectable,
  output logic        tx_clk
);

  // The formatter must sample tx_sog at rx_clk edge 2,056, counted from the
  // edge at which the pad register samples rx_sog (edge 0). Edge 1 sets
  // slot_claim, edge 2 loads a timer with TIMER_LOAD, the timer reads zero
  // after edge 2 + TIMER_LOAD, the sequencer starts at edge 3 + TIMER_LOAD,
  // the pad registers launch transfer 0 at edge 4 + TIMER_LOAD, and the
  // formatter samples it at edge 5 + TIMER_LOAD of tx_clk. Hence
  // TIMER_LOAD = 2,056 - 5.
  localparam logic [11:0] TIMER_LOAD = 12'd2051;
  localparam int          TIMERS     = 3;

  // OUTPUT FIFO
  logic [65:0] head;
  logic        head_empty;
  logic        head_pop;
  logic        head_first;
  logic        head_uncorrectable;
  logic [3:0]  output_fifo_count;        // unused

  rsd_async_fifo #(
    .WIDTH (66)
  ) u_output_fifo (
    .write_clk     (core_clk),
    .write_reset_n (reset_n),
    .write_en      (of_wr),
    .write_data    (of_data),
    .write_free    (of_free),
    .read_clk      (rx_clk),
    .read_reset_n  (rx_reset_n),
    .read_en       (head_pop),
    .read_data     (head),
    .read_empty    (head_empty),
    .read_count    (output_fifo_count),
    .test_mode     (test_mode)
  );

  assign head_first = head[65];
  assign head_uncorrectable = head[64];

  // SLOT TIMERS
  // A drop frees the open group's timer before a claim in the same cycle
  // picks one, so a cut group never blocks the group that cut it.
  logic [TIMERS-1:0] timer_busy;
  logic [11:0]       timer_count [TIMERS];
  logic [TIMERS-1:0] timer_fire;
  logic [TIMERS-1:0] timer_drop;
  logic [TIMERS-1:0] timer_free;
  logic [TIMERS-1:0] timer_pick;
  logic [1:0]        open_timer;
  logic [1:0]        pick_index;
  logic              slot_begin;

  always_comb begin
    for (int i = 0; i < TIMERS; i++) begin
      timer_fire[i] = timer_busy[i] & (timer_count[i] == 12'd0);
      timer_drop[i] = slot_drop & (open_timer == 2'(i));
    end
  end

  assign timer_free = ~timer_busy | timer_drop;
  assign timer_pick[0] = timer_free[0];
  assign timer_pick[1] = timer_free[1] & ~timer_free[0];
  assign timer_pick[2] = timer_free[2] & ~timer_free[1] & ~timer_free[0];
  assign pick_index = timer_pick[2] ? 2'd2 : {1'b0, timer_pick[1]};
  assign slot_begin = |timer_fire;

  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      timer_busy <= '0;
      open_timer <= '0;
      for (int i = 0; i < TIMERS; i++) begin
        timer_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < TIMERS; i++) begin
        if (slot_claim && timer_pick[i]) begin
          timer_busy[i] <= 1'b1;
          timer_count[i] <= TIMER_LOAD;
        end else if (timer_drop[i] || timer_fire[i]) begin
          timer_busy[i] <= 1'b0;
        end else if (timer_busy[i]) begin
          timer_count[i] <= timer_count[i] - 12'd1;
        end
      end
      if (slot_claim) begin
        open_timer <= pick_index;
      end
    end
  end

  // SLOT SEQUENCER
  logic        sending;
  logic        hole;
  logic        discard;
  logic [7:0]  column;
  logic [1:0]  quarter;
  logic [63:0] column_data;
  logic        column_uncorrectable;
  logic [1:0]  skip_firsts;
  logic        head_stale;
  logic        fetch_due;
  logic        head_ready;
  logic        fetch;
  logic        miss;
  logic        transfer;
  logic        last_transfer;
  logic        underrun_toggle;

  // After an underrun the group's remaining columns are dropped as they
  // arrive, up to the entry that starts the next group. A group that missed
  // its first column also has its own first entry still to come, and
  // skip_firsts counts those so that none is taken for the next group.
  assign head_stale = discard & (~head_first | (skip_firsts != 2'd0));
  assign fetch_due = sending & ~hole & (quarter == 2'd0);
  assign head_ready = ~head_empty & ~head_stale & (head_first == (column == 8'd0));
  assign fetch = fetch_due & head_ready;
  assign miss = fetch_due & ~head_ready;
  assign transfer = sending & ~hole & ~miss;
  assign last_transfer = sending & (column == 8'd254) & (quarter == 2'd3);
  assign head_pop = fetch | (~head_empty & head_stale);

  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      sending <= 1'b0;
      hole <= 1'b0;
      discard <= 1'b0;
      skip_firsts <= '0;
      column <= '0;
      quarter <= '0;
      underrun_toggle <= 1'b0;
    end else begin
      if (slot_begin) begin
        sending <= 1'b1;
        hole <= 1'b0;
        column <= '0;
        quarter <= '0;
      end else if (sending) begin
        if (last_transfer) begin
          sending <= 1'b0;
        end
        if (miss) begin
          hole <= 1'b1;
        end
        column <= column + 8'(quarter == 2'd3);
        quarter <= quarter + 2'd1;
      end
      if (miss) begin
        underrun_toggle <= ~underrun_toggle;
        discard <= 1'b1;
      end else if (discard && !head_empty && !head_stale) begin
        discard <= 1'b0;
      end
      skip_firsts <= skip_firsts + 2'(miss && column == 8'd0) - 2'(!head_empty && head_stale && head_first);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (fetch) begin
      column_data <= head[63:0];
      column_uncorrectable <= head_uncorrectable;
    end
  end

  // NEXT TRANSFER
  logic [15:0] next_data;
  logic        next_valid;
  logic        next_sog;
  logic        next_uncorrectable;

  always_comb begin
    next_valid = transfer;
    next_sog = transfer & (column == 8'd0) & (quarter == 2'd0);
    if (!transfer) begin
      next_data = '0;
      next_uncorrectable = 1'b0;
    end else if (quarter == 2'd0) begin
      next_data = head[15:0];
      next_uncorrectable = head_uncorrectable;
    end else begin
      next_data = column_data[16 * quarter +: 16];
      next_uncorrectable = column_uncorrectable;
    end
  end

  // TEST MUXES
  // In test mode tx_data[7:0] take the scan chains' outputs and the other
  // outputs are held low. The muxes stand ahead of the pad registers, so
  // that nothing but the layout's delay cells and pad drivers lies between
  // a pad register and its pad, and each scan output passes the pad
  // register as one more stage.
  logic [15:0] pad_data;
  logic        pad_valid;
  logic        pad_sog;
  logic        pad_uncorrectable;

  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    rsd_test_mux u_test_mux (
      .in0    (next_data[i]),
      .in1    (scan_out[i]),
      .select (test_mode),
      .out    (pad_data[i])
    );
  end

  for (genvar i = 8; i < 16; i++) begin : g_tx_data_hold
    rsd_test_mux u_test_mux (
      .in0    (next_data[i]),
      .in1    (1'b0),
      .select (test_mode),
      .out    (pad_data[i])
    );
  end

  rsd_test_mux u_tx_valid_hold (
    .in0    (next_valid),
    .in1    (1'b0),
    .select (test_mode),
    .out    (pad_valid)
  );

  rsd_test_mux u_tx_sog_hold (
    .in0    (next_sog),
    .in1    (1'b0),
    .select (test_mode),
    .out    (pad_sog)
  );

  rsd_test_mux u_tx_uncorrectable_hold (
    .in0    (next_uncorrectable),
    .in1    (1'b0),
    .select (test_mode),
    .out    (pad_uncorrectable)
  );

  // TX PAD REGISTERS
  // Launched on the rising edge of rx_clk, the edge that tx_clk forwards, so
  // that the rx_clk duty cycle does not narrow the formatter's window. The
  // layout delays each output against tx_clk.
  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_sog <= 1'b0;
      tx_uncorrectable <= 1'b0;
    end else begin
      tx_data <= pad_data;
      tx_valid <= pad_valid;
      tx_sog <= pad_sog;
      tx_uncorrectable <= pad_uncorrectable;
    end
  end

  assign tx_clk = rx_clk;

  // UNDERRUN EVENT
  logic underrun_synced;
  logic underrun_seen;

  rsd_sync #(
    .WIDTH (1)
  ) u_underrun_sync (
    .clk     (core_clk),
    .reset_n (reset_n),
    .d       (underrun_toggle),
    .q       (underrun_synced)
  );

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      underrun_seen <= 1'b0;
      underrun <= 1'b0;
    end else begin
      underrun_seen <= underrun_synced;
      underrun <= underrun_synced ^ underrun_seen;
    end
  end

  // ASSERTIONS
  // They check functional rules, which hold from a reset in functional mode
  // on. In test mode core_clk clocks both domains and scan shift replaces
  // the state, so each check rests from the rise of test_mode until the
  // next reset of its domain. Neither the checks nor their flag are built.
`ifndef SYNTHESIS
  logic checks_rest = 1'b0;

  always @(posedge test_mode or negedge rx_reset_n) begin
    checks_rest <= rx_reset_n;
  end

  always @(posedge rx_clk) begin
    if (rx_reset_n && !test_mode && !checks_rest) begin
      timer_available: assert (!slot_claim || timer_free != '0);
      slots_apart: assert (!(slot_begin && sending) || last_transfer);
    end
  end
`endif

endmodule
