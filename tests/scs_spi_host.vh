// ----------------------------------------------------------------------------
// scs_spi_host.vh  SPI transfers of the netlist benches
// ----------------------------------------------------------------------------

  real sclk_rise_ns;

  // Mode 0 from the fall of spi_cs_n, bits leaving MSB first. MOSI changes
  // after falling edges and MISO is read just before each rising edge, so it
  // holds what the chip launched on the edge before. spi_cs_n stays low.
  task spi_edges(input [31:0] bits, input integer edges, output [15:0] read_data);
    integer edge_no;
    begin
      read_data = 16'h0000;
      spi_mosi  = bits[31];
      spi_cs_n  = 1'b0;
      #(SPI_HALF_NS);
      for (edge_no = 1; edge_no <= edges; edge_no = edge_no + 1) begin
        if (edge_no >= 17)
          read_data[32 - edge_no] = spi_miso;
        spi_sclk     = 1'b1;
        sclk_rise_ns = $realtime;
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
        #(MOSI_DELAY_NS);
        bits     = bits << 1;
        spi_mosi = bits[31];
        #(SPI_HALF_NS - MOSI_DELAY_NS);
      end
    end
  endtask

  task spi_finish;
    begin
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(2.0 * SPI_HALF_NS);
    end
  endtask

  task spi_read(input [6:0] address, output [15:0] read_data);
    begin
      spi_edges({1'b1, address, 24'h000000}, 32, read_data);
      spi_finish();
    end
  endtask
