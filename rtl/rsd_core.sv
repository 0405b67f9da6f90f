// Decoder core: clocks, resets, units and the register port inside the pad ring.
module rsd_core #(
  parameter int GF_MULTS = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sog,

  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sog,
  output logic        tx_uncorrectable,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        irq
);

  // CLOCK ROOTS
  // In shift mode core_clk clocks every register.
  logic rx_clk_root;
  logic spi_clk_root;

  rsd_clock_mux u_rx_clock_mux (
    .clk0    (rx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (rx_clk_root)
  );

  rsd_clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (spi_clk_root)
  );

  // RESETS
  // rst_n reaches the flops directly in shift mode. The soft reset asserts
  // the rx_clk pipeline reset at once, without an rx_clk edge, so that both
  // ends of every crossing are reset together even while rx_clk is stopped.
  // It is released through the rx_clk synchronizer like rst_n.
  logic core_reset_sync;
  logic core_reset_n;
  logic soft_reset;
  logic core_pipe_run;
  logic core_pipe_reset_n;
  logic rx_pipe_run;
  logic rx_soft_reset_n;
  logic rx_sync_reset_n;
  logic rx_pipe_sync;
  logic rx_pipe_reset_n;

  rsd_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (rst_n),
    .d       (1'b1),
    .q       (core_reset_sync)
  );

  // Each bypass is a kept kit mux, so that case analysis on test_mode cuts
  // rst_n from the functional reset network.
  rsd_test_mux u_core_reset_bypass (
    .in0    (core_reset_sync),
    .in1    (rst_n),
    .select (test_mode),
    .out    (core_reset_n)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_pipe_run <= 1'b0;
    end else begin
      core_pipe_run <= ~soft_reset;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rx_pipe_run <= 1'b1;
    end else begin
      rx_pipe_run <= ~soft_reset;
    end
  end

  rsd_test_mux u_core_pipe_reset_bypass (
    .in0    (core_pipe_run),
    .in1    (rst_n),
    .select (test_mode),
    .out    (core_pipe_reset_n)
  );

  assign rx_soft_reset_n = rst_n & rx_pipe_run;

  // In test mode the synchronizer's flops are reset by rst_n alone, so that
  // rx_pipe_run shifting through its chain never clears them.
  rsd_test_mux u_rx_sync_reset_bypass (
    .in0    (rx_soft_reset_n),
    .in1    (rst_n),
    .select (test_mode),
    .out    (rx_sync_reset_n)
  );

  rsd_sync u_rx_reset_sync (
    .clk     (rx_clk_root),
    .reset_n (rx_sync_reset_n),
    .d       (1'b1),
    .q       (rx_pipe_sync)
  );

  rsd_test_mux u_rx_pipe_reset_bypass (
    .in0    (rx_pipe_sync),
    .in1    (rst_n),
    .select (test_mode),
    .out    (rx_pipe_reset_n)
  );

  // SCAN PORTS
  // The chains are stitched by the layout, which connects scan_in to
  // rx_data[7:0] and replaces the ties on scan_out. The transmit unit's
  // test muxes select scan_out onto tx_data[7:0] and hold the other tx
  // outputs low in test mode, ahead of the tx pad registers.
  logic [7:0] scan_out;

  assign scan_out = 8'd0;

  // RECEIVE PORT
  logic        control_enable;
  logic        slot_claim;
  logic        slot_drop;
  logic        xfer_valid;
  logic [15:0] xfer_data;
  logic [1:0]  xfer_quarter;
  logic        xfer_first_col;
  logic        xfer_last;
  logic        wr_en;
  logic        wr_half;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        grp_start;
  logic        grp_commit;
  logic        grp_abort;
  logic        receiving;

  rsd_rx u_rx (
    .rx_clk         (rx_clk_root),
    .rx_reset_n     (rx_pipe_reset_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_sog         (rx_sog),
    .control_enable (control_enable),
    .slot_claim     (slot_claim),
    .slot_drop      (slot_drop),
    .core_clk       (core_clk),
    .reset_n        (core_pipe_reset_n),
    .xfer_valid     (xfer_valid),
    .xfer_data      (xfer_data),
    .xfer_quarter   (xfer_quarter),
    .xfer_first_col (xfer_first_col),
    .xfer_last      (xfer_last),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .grp_start      (grp_start),
    .grp_commit     (grp_commit),
    .grp_abort      (grp_abort),
    .receiving      (receiving),
    .test_mode      (test_mode)
  );

  // SYNDROMES
  logic          snap_valid;
  logic [1023:0] snap_syn;

  rsd_syndrome u_syndrome (
    .clk            (core_clk),
    .reset_n        (core_pipe_reset_n),
    .test_enable    (scan_en),
    .xfer_valid     (xfer_valid),
    .xfer_data      (xfer_data),
    .xfer_quarter   (xfer_quarter),
    .xfer_first_col (xfer_first_col),
    .xfer_last      (xfer_last),
    .snap_valid     (snap_valid),
    .snap_syn       (snap_syn)
  );

  // SOLVER
  logic        ho_valid;
  logic [4:0]  ho_index;
  logic [63:0] ho_data;
  logic        ho_last;
  logic        ho_uncorrectable;
  logic        set_free;
  logic        res_valid;
  logic [31:0] res_counts;
  logic        res_fallback;
  logic        res_uncorrectable;
  logic [10:0] res_cycles;
  logic        solver_busy;

  rsd_solver #(
    .GF_MULTS (GF_MULTS)
  ) u_solver (
    .clk               (core_clk),
    .reset_n           (core_pipe_reset_n),
    .test_enable       (scan_en),
    .snap_valid        (snap_valid),
    .snap_syn          (snap_syn),
    .ho_valid          (ho_valid),
    .ho_index          (ho_index),
    .ho_data           (ho_data),
    .ho_last           (ho_last),
    .ho_uncorrectable  (ho_uncorrectable),
    .set_free          (set_free),
    .res_valid         (res_valid),
    .res_counts        (res_counts),
    .res_fallback      (res_fallback),
    .res_uncorrectable (res_uncorrectable),
    .res_cycles        (res_cycles),
    .busy              (solver_busy)
  );

  // SEARCH
  logic        ch_ready;
  logic        ch_start;
  logic        ch_step;
  logic        ch_err_valid;
  logic [63:0] ch_err;
  logic        ch_uncorrectable;

  rsd_chien u_chien (
    .clk              (core_clk),
    .reset_n          (core_pipe_reset_n),
    .test_enable      (scan_en),
    .ho_valid         (ho_valid),
    .ho_index         (ho_index),
    .ho_data          (ho_data),
    .ho_last          (ho_last),
    .ho_uncorrectable (ho_uncorrectable),
    .set_free         (set_free),
    .ch_ready         (ch_ready),
    .ch_start         (ch_start),
    .ch_step          (ch_step),
    .ch_err_valid     (ch_err_valid),
    .ch_err           (ch_err),
    .ch_uncorrectable (ch_uncorrectable)
  );

  // CORRECTION
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [3:0]  of_free;
  logic        of_wr;
  logic [65:0] of_data;
  logic        drain_done;
  logic [3:0]  bytes_corrected_count;
  logic        bytes_corrected_valid;
  logic        draining;

  rsd_correct u_correct (
    .clk                   (core_clk),
    .reset_n               (core_pipe_reset_n),
    .ch_ready              (ch_ready),
    .ch_start              (ch_start),
    .ch_step               (ch_step),
    .ch_err_valid          (ch_err_valid),
    .ch_err                (ch_err),
    .ch_uncorrectable      (ch_uncorrectable),
    .rd_en                 (rd_en),
    .rd_addr               (rd_addr),
    .rd_valid              (rd_valid),
    .rd_data               (rd_data),
    .of_free               (of_free),
    .of_wr                 (of_wr),
    .of_data               (of_data),
    .drain_done            (drain_done),
    .bytes_corrected_inc   (bytes_corrected_count),
    .bytes_corrected_valid (bytes_corrected_valid),
    .draining              (draining)
  );

  // BUFFERS
  logic buffers_busy;

  rsd_buffers u_buffers (
    .clk        (core_clk),
    .reset_n    (core_pipe_reset_n),
    .wr_en      (wr_en),
    .wr_half    (wr_half),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .grp_commit (grp_commit),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .drain_done (drain_done),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .busy       (buffers_busy),
    .test_mode  (test_mode)
  );

  // TRANSMIT PORT
  logic underrun;

  rsd_tx u_tx (
    .core_clk         (core_clk),
    .reset_n          (core_pipe_reset_n),
    .of_wr            (of_wr),
    .of_data          (of_data),
    .of_free          (of_free),
    .underrun         (underrun),
    .rx_clk           (rx_clk_root),
    .rx_reset_n       (rx_pipe_reset_n),
    .slot_claim       (slot_claim),
    .slot_drop        (slot_drop),
    .test_mode        (test_mode),
    .scan_out         (scan_out),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_sog           (tx_sog),
    .tx_uncorrectable (tx_uncorrectable),
    .tx_clk           (tx_clk)
  );

  // REGISTER PORT
  logic        reg_wr;
  logic [6:0]  reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic        reg_rd;
  logic [6:0]  reg_rd_addr;
  logic [31:0] reg_rd_word;

  rsd_spi u_spi (
    .core_clk    (core_clk),
    .reset_n     (core_reset_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .spi_clk     (spi_clk_root),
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
    .reset_n               (core_reset_n),
    .reg_wr                (reg_wr),
    .reg_wr_addr           (reg_wr_addr),
    .reg_wr_data           (reg_wr_data),
    .reg_rd                (reg_rd),
    .reg_rd_addr           (reg_rd_addr),
    .reg_rd_word           (reg_rd_word),
    .ctrl_enable           (control_enable),
    .ctrl_soft_reset       (soft_reset),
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
    .status_busy           (buffers_busy),
    .status_receiving      (receiving),
    .irq                   (irq)
  );

endmodule
