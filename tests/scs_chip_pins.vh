// ----------------------------------------------------------------------------
// scs_chip_pins.vh  chip pins and instance of the netlist benches
// ----------------------------------------------------------------------------

  reg        clk;
  reg        rst_n;
  reg        lnk_clk;
  reg  [7:0] lnk_d;
  reg        lnk_valid;
  reg        lnk_frame;
  reg        spi_sclk;
  reg        spi_cs_n;
  reg        spi_mosi;
  reg        scan_en;
  reg        test_mode;
  wire       res_clk;
  wire       res_valid;
  wire [7:0] res_d;
  wire       spi_miso;
  wire       irq;

  scs_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lnk_clk   (lnk_clk),
    .lnk_d     (lnk_d),
    .lnk_valid (lnk_valid),
    .lnk_frame (lnk_frame),
    .res_clk   (res_clk),
    .res_valid (res_valid),
    .res_d     (res_d),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .irq       (irq)
  );
