// Dharan-RSD chip: pad ring around the decoder core.
`ifndef RSD_GF_MULTS
`define RSD_GF_MULTS 16
`endif

module rsd_chip #(
  parameter int GF_MULTS = `RSD_GF_MULTS
) (
  input  wire [15:0] rx_data,
  input  wire        rx_valid,
  input  wire        rx_sog,
  input  wire        rx_clk,
  input  wire        scan_en,
  output wire [15:0] tx_data,
  output wire        tx_valid,
  output wire        tx_sog,
  output wire        tx_uncorrectable,
  output wire        tx_clk,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  output wire        irq,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso
);

  // CORE SIDE OF THE PADS
  wire [15:0] rx_data_core;
  wire        rx_valid_core;
  wire        rx_sog_core;
  wire        rx_clk_core;
  wire        scan_en_core;
  wire        core_clk_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire [15:0] tx_data_core;
  wire        tx_valid_core;
  wire        tx_sog_core;
  wire        tx_uncorrectable_core;
  wire        tx_clk_core;
  wire        irq_core;
  wire        spi_miso_core;

  // INPUT PADS
  // The pad cells' pad pins are inout, so each input port reaches its cell
  // through a net of its own and stays an input.
  wire [15:0] rx_data_pad;
  wire        rx_valid_pad;
  wire        rx_sog_pad;
  wire        rx_clk_pad;
  wire        scan_en_pad;
  wire        core_clk_pad;
  wire        rst_n_pad;
  wire        test_mode_pad;
  wire        spi_sclk_pad;
  wire        spi_cs_n_pad;
  wire        spi_mosi_pad;

  assign rx_data_pad = rx_data;
  assign rx_valid_pad = rx_valid;
  assign rx_sog_pad = rx_sog;
  assign rx_clk_pad = rx_clk;
  assign scan_en_pad = scan_en;
  assign core_clk_pad = core_clk;
  assign rst_n_pad = rst_n;
  assign test_mode_pad = test_mode;
  assign spi_sclk_pad = spi_sclk;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;

  rsd_pad_in u_pad_rx_data_0 (.pad(rx_data_pad[0]), .core(rx_data_core[0]));
  rsd_pad_in u_pad_rx_data_1 (.pad(rx_data_pad[1]), .core(rx_data_core[1]));
  rsd_pad_in u_pad_rx_data_2 (.pad(rx_data_pad[2]), .core(rx_data_core[2]));
  rsd_pad_in u_pad_rx_data_3 (.pad(rx_data_pad[3]), .core(rx_data_core[3]));
  rsd_pad_in u_pad_rx_data_4 (.pad(rx_data_pad[4]), .core(rx_data_core[4]));
  rsd_pad_in u_pad_rx_data_5 (.pad(rx_data_pad[5]), .core(rx_data_core[5]));
  rsd_pad_in u_pad_rx_data_6 (.pad(rx_data_pad[6]), .core(rx_data_core[6]));
  rsd_pad_in u_pad_rx_data_7 (.pad(rx_data_pad[7]), .core(rx_data_core[7]));
  rsd_pad_in u_pad_rx_data_8 (.pad(rx_data_pad[8]), .core(rx_data_core[8]));
  rsd_pad_in u_pad_rx_data_9 (.pad(rx_data_pad[9]), .core(rx_data_core[9]));
  rsd_pad_in u_pad_rx_data_10 (.pad(rx_data_pad[10]), .core(rx_data_core[10]));
  rsd_pad_in u_pad_rx_data_11 (.pad(rx_data_pad[11]), .core(rx_data_core[11]));
  rsd_pad_in u_pad_rx_data_12 (.pad(rx_data_pad[12]), .core(rx_data_core[12]));
  rsd_pad_in u_pad_rx_data_13 (.pad(rx_data_pad[13]), .core(rx_data_core[13]));
  rsd_pad_in u_pad_rx_data_14 (.pad(rx_data_pad[14]), .core(rx_data_core[14]));
  rsd_pad_in u_pad_rx_data_15 (.pad(rx_data_pad[15]), .core(rx_data_core[15]));
  rsd_pad_in u_pad_rx_valid (.pad(rx_valid_pad), .core(rx_valid_core));
  rsd_pad_in u_pad_rx_sog (.pad(rx_sog_pad), .core(rx_sog_core));
  rsd_pad_in u_pad_rx_clk (.pad(rx_clk_pad), .core(rx_clk_core));
  rsd_pad_in u_pad_scan_en (.pad(scan_en_pad), .core(scan_en_core));
  rsd_pad_in u_pad_core_clk (.pad(core_clk_pad), .core(core_clk_core));
  rsd_pad_in u_pad_rst_n (.pad(rst_n_pad), .core(rst_n_core));
  rsd_pad_in u_pad_test_mode (.pad(test_mode_pad), .core(test_mode_core));
  rsd_pad_in u_pad_spi_sclk (.pad(spi_sclk_pad), .core(spi_sclk_core));
  rsd_pad_in u_pad_spi_cs_n (.pad(spi_cs_n_pad), .core(spi_cs_n_core));
  rsd_pad_in u_pad_spi_mosi (.pad(spi_mosi_pad), .core(spi_mosi_core));

  // OUTPUT PADS
  rsd_pad_out u_pad_tx_data_0 (.core(tx_data_core[0]), .pad(tx_data[0]));
  rsd_pad_out u_pad_tx_data_1 (.core(tx_data_core[1]), .pad(tx_data[1]));
  rsd_pad_out u_pad_tx_data_2 (.core(tx_data_core[2]), .pad(tx_data[2]));
  rsd_pad_out u_pad_tx_data_3 (.core(tx_data_core[3]), .pad(tx_data[3]));
  rsd_pad_out u_pad_tx_data_4 (.core(tx_data_core[4]), .pad(tx_data[4]));
  rsd_pad_out u_pad_tx_data_5 (.core(tx_data_core[5]), .pad(tx_data[5]));
  rsd_pad_out u_pad_tx_data_6 (.core(tx_data_core[6]), .pad(tx_data[6]));
  rsd_pad_out u_pad_tx_data_7 (.core(tx_data_core[7]), .pad(tx_data[7]));
  rsd_pad_out u_pad_tx_data_8 (.core(tx_data_core[8]), .pad(tx_data[8]));
  rsd_pad_out u_pad_tx_data_9 (.core(tx_data_core[9]), .pad(tx_data[9]));
  rsd_pad_out u_pad_tx_data_10 (.core(tx_data_core[10]), .pad(tx_data[10]));
  rsd_pad_out u_pad_tx_data_11 (.core(tx_data_core[11]), .pad(tx_data[11]));
  rsd_pad_out u_pad_tx_data_12 (.core(tx_data_core[12]), .pad(tx_data[12]));
  rsd_pad_out u_pad_tx_data_13 (.core(tx_data_core[13]), .pad(tx_data[13]));
  rsd_pad_out u_pad_tx_data_14 (.core(tx_data_core[14]), .pad(tx_data[14]));
  rsd_pad_out u_pad_tx_data_15 (.core(tx_data_core[15]), .pad(tx_data[15]));
  rsd_pad_out u_pad_tx_valid (.core(tx_valid_core), .pad(tx_valid));
  rsd_pad_out u_pad_tx_sog (.core(tx_sog_core), .pad(tx_sog));
  rsd_pad_out u_pad_tx_uncorrectable (.core(tx_uncorrectable_core), .pad(tx_uncorrectable));
  rsd_pad_out u_pad_tx_clk (.core(tx_clk_core), .pad(tx_clk));
  rsd_pad_out u_pad_irq (.core(irq_core), .pad(irq));
  rsd_pad_out u_pad_spi_miso (.core(spi_miso_core), .pad(spi_miso));

  // SUPPLY PADS
  // Their pins are joined to the pad ring by the layout.
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  // CORE
  rsd_core #(
    .GF_MULTS (GF_MULTS)
  ) u_core (
    .core_clk         (core_clk_core),
    .rst_n            (rst_n_core),
    .test_mode        (test_mode_core),
    .scan_en          (scan_en_core),
    .rx_clk           (rx_clk_core),
    .rx_data          (rx_data_core),
    .rx_valid         (rx_valid_core),
    .rx_sog           (rx_sog_core),
    .tx_clk           (tx_clk_core),
    .tx_data          (tx_data_core),
    .tx_valid         (tx_valid_core),
    .tx_sog           (tx_sog_core),
    .tx_uncorrectable (tx_uncorrectable_core),
    .spi_sclk         (spi_sclk_core),
    .spi_cs_n         (spi_cs_n_core),
    .spi_mosi         (spi_mosi_core),
    .spi_miso         (spi_miso_core),
    .irq              (irq_core)
  );

endmodule
