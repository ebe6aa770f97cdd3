// Chip top of Bowsprit-ACQ: the pad ring around the acquisition and tracking core.
module bowsprit (
  input        clk,
  input        rst_n,
  input        spi_sck,
  input        spi_cs_n,
  input        spi_mosi,
  output       spi_miso,
  output       irq,
  input        sample_clk,
  input  [3:0] trx_i,
  input  [3:0] trx_q,
  output [4:0] trx_agc,
  input        tck,
  input        tms,
  input        tdi,
  output       tdo,
  input        trst_n,
  input        test_mode,
  input        scan_en,
  input  [3:0] scan_in,
  output [3:0] scan_out
);

  wire       clk_core;
  wire       rst_n_core;
  wire       spi_sck_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       spi_miso_core;
  wire       irq_core;
  wire       sample_clk_core;
  wire [3:0] trx_i_core;
  wire [3:0] trx_q_core;
  wire [4:0] trx_agc_core;
  wire       tck_core;
  wire       tms_core;
  wire       tdi_core;
  wire       tdo_core;
  wire       tdo_en_core;
  wire       trst_n_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [3:0] scan_in_core;
  wire [3:0] scan_out_core;

  // NORTH SIDE
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));  // host samples half an SPI period later
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // WEST SIDE
  sg13g2_IOPadIn u_pad_sample_clk (.pad(sample_clk), .p2c(sample_clk_core));
  sg13g2_IOPadIn u_pad_trx_i_0 (.pad(trx_i[0]), .p2c(trx_i_core[0]));
  sg13g2_IOPadIn u_pad_trx_i_1 (.pad(trx_i[1]), .p2c(trx_i_core[1]));
  sg13g2_IOPadIn u_pad_trx_i_2 (.pad(trx_i[2]), .p2c(trx_i_core[2]));
  sg13g2_IOPadIn u_pad_trx_i_3 (.pad(trx_i[3]), .p2c(trx_i_core[3]));
  sg13g2_IOPadIn u_pad_trx_q_0 (.pad(trx_q[0]), .p2c(trx_q_core[0]));
  sg13g2_IOPadIn u_pad_trx_q_1 (.pad(trx_q[1]), .p2c(trx_q_core[1]));
  sg13g2_IOPadIn u_pad_trx_q_2 (.pad(trx_q[2]), .p2c(trx_q_core[2]));
  sg13g2_IOPadIn u_pad_trx_q_3 (.pad(trx_q[3]), .p2c(trx_q_core[3]));
  sg13g2_IOPadOut16mA u_pad_trx_agc_0 (.pad(trx_agc[0]), .c2p(trx_agc_core[0]));
  sg13g2_IOPadOut16mA u_pad_trx_agc_1 (.pad(trx_agc[1]), .c2p(trx_agc_core[1]));
  sg13g2_IOPadOut16mA u_pad_trx_agc_2 (.pad(trx_agc[2]), .c2p(trx_agc_core[2]));
  sg13g2_IOPadOut16mA u_pad_trx_agc_3 (.pad(trx_agc[3]), .c2p(trx_agc_core[3]));
  sg13g2_IOPadOut16mA u_pad_trx_agc_4 (.pad(trx_agc[4]), .c2p(trx_agc_core[4]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // EAST SIDE
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_en_core));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  // The scan inputs have no reader until the chains are stitched in layout.
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // SOUTH SIDE
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // CORE
  bowsprit_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .sample_clk (sample_clk_core),
    .trx_i      (trx_i_core),
    .trx_q      (trx_q_core),
    .trx_agc    (trx_agc_core),
    .spi_sck    (spi_sck_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .irq        (irq_core),
    .tck        (tck_core),
    .tms        (tms_core),
    .tdi        (tdi_core),
    .trst_n     (trst_n_core),
    .tdo        (tdo_core),
    .tdo_en     (tdo_en_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core)
  );

endmodule
