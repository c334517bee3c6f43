`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// scs_xcheck_tb.sv  four-state reset check of the chip
// ----------------------------------------------------------------------------

module scs_xcheck_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real    CLK_PERIOD_NS  = 8.51;
  localparam real    LINK_PERIOD_NS = 20.0;
  localparam real    LINK_OFFSET_NS = 3.3;
  localparam real    SPI_HALF_NS    = 25.0;
  localparam real    POWER_UP_NS    = 10.0;
  localparam real    RELEASE_NS     = 0.37;
  localparam real    SPI_READY_NS   = 100.0;
  localparam integer RESET_CYCLES   = 16;
  localparam integer LEAVE_CYCLES   = 4;
  localparam integer IDLE_CYCLES    = 400;
  localparam integer REPORT_LIMIT   = 20;

  localparam logic [6:0] REG_STATUS = 7'h14;

  // ==========================================================================
  // Chip
  // ==========================================================================

  `include "scs_chip_pins.vh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  reg clocks_on = 1'b0;

  initial begin
    clk = 1'bx;
    wait (clocks_on);
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    lnk_clk = 1'bx;
    wait (clocks_on);
    #(LINK_OFFSET_NS) lnk_clk = 1'b0;
    forever #(LINK_PERIOD_NS / 2.0) lnk_clk = !lnk_clk;
  end

  // ==========================================================================
  // Output watch
  // ==========================================================================

  integer output_errors  = 0;
  integer control_errors = 0;
  reg     output_watch   = 1'b0;

  always @(res_d or res_valid or res_clk or spi_miso or irq or output_watch) begin
    if (output_watch && ^{res_d, res_valid, res_clk, spi_miso, irq} === 1'bx) begin
      output_errors = output_errors + 1;
      if (output_errors <= REPORT_LIMIT)
        $display("xcheck: unknown output at %0.1f ns res_d=%b res_valid=%b res_clk=%b spi_miso=%b irq=%b",
                 $realtime, res_d, res_valid, res_clk, spi_miso, irq);
    end
  end

  // ==========================================================================
  // State checks
  // ==========================================================================

  // The state list is written per target by scripts/xcheck.sh. It samples the
  // reset pin of every sequential cell during reset and checks every Q after
  // the idle period. A flop that the chip reset reached must be known. An
  // unknown flop without reset is printed, and the script accepts it only as
  // a listed data register.

  `include "scs_xcheck_state.vh"

  integer reset_flops   = 0;
  integer unreset_flops = 0;
  integer unreset_x     = 0;

  task automatic check_flop(input integer index, input logic value, input string name);
    if (state_reset_seen[index])
      reset_flops = reset_flops + 1;
    else
      unreset_flops = unreset_flops + 1;

    if (value === 1'bx || value === 1'bz) begin
      if (state_reset_seen[index]) begin
        control_errors = control_errors + 1;
        $display("xcheck: unknown reset flop %s", name);
      end else begin
        unreset_x = unreset_x + 1;
        $display("xcheck: unknown unreset flop %s", name);
      end
    end
  endtask

  task automatic check_control(input logic value, input string name);
    if (value === 1'bx || value === 1'bz) begin
      control_errors = control_errors + 1;
      $display("xcheck: unknown control pin %s", name);
    end
  endtask

  // ==========================================================================
  // SPI read
  // ==========================================================================

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [7:0] header;

    header = {1'b1, address};
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);

    for (int edge_index = 1; edge_index <= 32; edge_index++) begin
      if (edge_index <= 8)
        spi_mosi = header[8 - edge_index];
      #(SPI_HALF_NS) spi_sclk = 1'b1;
      if (edge_index >= 17)
        data[32 - edge_index] = spi_miso;
      #1 spi_mosi = 1'bx;
      #(SPI_HALF_NS - 1.0) spi_sclk = 1'b0;
    end

    #(SPI_HALF_NS) spi_cs_n = 1'b1;
    spi_mosi = 1'bx;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [15:0] status;

  initial begin

    // Power-up, every input unknown
    rst_n     = 1'bx;
    lnk_d     = 8'hxx;
    lnk_valid = 1'bx;
    lnk_frame = 1'bx;
    spi_sclk  = 1'bx;
    spi_cs_n  = 1'bx;
    spi_mosi  = 1'bx;
    scan_en   = 1'bx;
    test_mode = 1'bx;
    state_reset_seen = '0;
    #(POWER_UP_NS);

    // Board drives, link data and MOSI stay unknown
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    lnk_valid = 1'b0;
    lnk_frame = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    clocks_on = 1'b1;

    // Reset held
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      sample_state_resets();
    end
    output_watch = 1'b1;

    // Release between clock edges
    @(negedge clk);
    #(RELEASE_NS) rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.1f ns", $realtime);

    // Each domain leaves reset
    fork
      repeat (LEAVE_CYCLES) @(posedge clk);
      repeat (LEAVE_CYCLES) @(posedge lnk_clk);
      #(SPI_READY_NS);
    join

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    #1;
    $display("xcheck: state checked at %0.1f ns after %0d idle cycles", $realtime, IDLE_CYCLES);
    check_state();

    // One read on the released SPI port
    spi_read(REG_STATUS, status);
    $display("xcheck: STATUS read %h", status);
    if (^status === 1'bx)
      output_errors = output_errors + 1;
    repeat (LEAVE_CYCLES) @(posedge clk);

    $display("xcheck: summary output_x=%0d control_x=%0d reset_flops=%0d unreset_flops=%0d unreset_x=%0d",
             output_errors, control_errors, reset_flops, unreset_flops, unreset_x);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Bond pad
// ----------------------------------------------------------------------------

// Netlists after placement hold a bond pad on every pad cell, and the kit
// gives it no simulation model. It is bare metal, so an empty module stands in.
module bondpad_70x70 (
  inout wire pad
);
endmodule
