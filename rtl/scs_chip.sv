// ----------------------------------------------------------------------------
// scs_chip.sv  pad ring around the synchronizer core
// ----------------------------------------------------------------------------

module scs_chip (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       lnk_clk,
  input  wire [7:0] lnk_d,
  input  wire       lnk_valid,
  input  wire       lnk_frame,

  output wire       res_clk,
  output wire       res_valid,
  output wire [7:0] res_d,

  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,

  input  wire       scan_en,
  input  wire       test_mode,
  output wire       irq
);

  wire       clk_in;
  wire       rst_n_in;
  wire       lnk_clk_in;
  wire [7:0] lnk_d_in;
  wire       lnk_valid_in;
  wire       lnk_frame_in;
  wire       res_clk_out;
  wire       res_valid_out;
  wire [7:0] res_d_out;
  wire       spi_sclk_in;
  wire       spi_cs_n_in;
  wire       spi_mosi_in;
  wire       spi_miso_out;
  wire       scan_en_in;
  wire       test_mode_in;
  wire       irq_out;

  // ==========================================================================
  // North edge, west to east
  // ==========================================================================

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

  sg13g2_IOPadIn u_pad_lnk_d0 (
    .pad (lnk_d[0]),
    .p2c (lnk_d_in[0])
  );

  sg13g2_IOPadIn u_pad_lnk_d1 (
    .pad (lnk_d[1]),
    .p2c (lnk_d_in[1])
  );

  sg13g2_IOPadIn u_pad_lnk_d2 (
    .pad (lnk_d[2]),
    .p2c (lnk_d_in[2])
  );

  sg13g2_IOPadIn u_pad_lnk_d3 (
    .pad (lnk_d[3]),
    .p2c (lnk_d_in[3])
  );

  sg13g2_IOPadIn u_pad_lnk_d4 (
    .pad (lnk_d[4]),
    .p2c (lnk_d_in[4])
  );

  sg13g2_IOPadIn u_pad_lnk_d5 (
    .pad (lnk_d[5]),
    .p2c (lnk_d_in[5])
  );

  sg13g2_IOPadIn u_pad_lnk_d6 (
    .pad (lnk_d[6]),
    .p2c (lnk_d_in[6])
  );

  sg13g2_IOPadIn u_pad_lnk_d7 (
    .pad (lnk_d[7]),
    .p2c (lnk_d_in[7])
  );

  sg13g2_IOPadIn u_pad_lnk_valid (
    .pad (lnk_valid),
    .p2c (lnk_valid_in)
  );

  sg13g2_IOPadIn u_pad_lnk_frame (
    .pad (lnk_frame),
    .p2c (lnk_frame_in)
  );

  sg13g2_IOPadIn u_pad_lnk_clk (
    .pad (lnk_clk),
    .p2c (lnk_clk_in)
  );

  sg13g2_IOPadOut16mA u_pad_res_clk (
    .pad (res_clk),
    .c2p (res_clk_out)
  );

  sg13g2_IOPadOut16mA u_pad_res_valid (
    .pad (res_valid),
    .c2p (res_valid_out)
  );

  sg13g2_IOPadOut16mA u_pad_res_d0 (
    .pad (res_d[0]),
    .c2p (res_d_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_res_d1 (
    .pad (res_d[1]),
    .c2p (res_d_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_res_d2 (
    .pad (res_d[2]),
    .c2p (res_d_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_res_d3 (
    .pad (res_d[3]),
    .c2p (res_d_out[3])
  );

  sg13g2_IOPadOut16mA u_pad_res_d4 (
    .pad (res_d[4]),
    .c2p (res_d_out[4])
  );

  sg13g2_IOPadOut16mA u_pad_res_d5 (
    .pad (res_d[5]),
    .c2p (res_d_out[5])
  );

  sg13g2_IOPadOut16mA u_pad_res_d6 (
    .pad (res_d[6]),
    .c2p (res_d_out[6])
  );

  sg13g2_IOPadOut16mA u_pad_res_d7 (
    .pad (res_d[7]),
    .c2p (res_d_out[7])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  // ==========================================================================
  // East edge, north to south
  // ==========================================================================

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_in)
  );

  sg13g2_IOPadOut4mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_out)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e1 ();

  // ==========================================================================
  // South edge, east to west
  // ==========================================================================

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_in)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  // ==========================================================================
  // West edge, south to north
  // ==========================================================================

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w1 ();

  sg13g2_IOPadOut4mA u_pad_irq (
    .pad (irq),
    .c2p (irq_out)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  scs_core u_core (
    .clk       (clk_in),
    .rst_n     (rst_n_in),
    .lnk_clk   (lnk_clk_in),
    .lnk_d     (lnk_d_in),
    .lnk_valid (lnk_valid_in),
    .lnk_frame (lnk_frame_in),
    .res_clk   (res_clk_out),
    .res_valid (res_valid_out),
    .res_d     (res_d_out),
    .spi_sclk  (spi_sclk_in),
    .spi_cs_n  (spi_cs_n_in),
    .spi_mosi  (spi_mosi_in),
    .spi_miso  (spi_miso_out),
    .scan_en   (scan_en_in),
    .test_mode (test_mode_in),
    .irq       (irq_out)
  );

endmodule
