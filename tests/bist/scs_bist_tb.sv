`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// scs_bist_tb.sv  memory BIST of the chip netlist from SPI
// ----------------------------------------------------------------------------

module scs_bist_tb;

  // ==========================================================================
  // Timing and registers
  // ==========================================================================

  localparam real    CLK_PERIOD_NS   = 8.51;
  localparam real    LINK_PERIOD_NS  = 20.0;
  localparam real    SPI_HALF_NS     = 25.0;
  localparam real    MOSI_DELAY_NS   = 6.0;
  localparam real    SPI_READY_NS    = 200.0;
  localparam integer RESET_CYCLES    = 16;
  localparam integer MACROS          = 12;
  localparam integer GROUPS          = 4;
  localparam integer WORDS           = 512;
  localparam integer BACKGROUNDS     = 2;

  // March C- on one background: five elements write each word and five read it
  localparam integer MARCH_WRITES    = 5 * WORDS * BACKGROUNDS;
  localparam integer MARCH_READS     = 5 * WORDS * BACKGROUNDS;
  localparam integer RUN_CYCLES      = GROUPS * (MARCH_WRITES + MARCH_READS);
  localparam real    RUN_LIMIT_NS    = 1.1 * RUN_CYCLES * CLK_PERIOD_NS;

  localparam logic [6:0] REG_BIST_CTRL   = 7'h10;
  localparam logic [6:0] REG_BIST_STATUS = 7'h11;
  localparam logic [6:0] REG_BIST_FAIL   = 7'h12;

  localparam logic [15:0] STATUS_BUSY = 16'h0001;
  localparam logic [15:0] STATUS_DONE = 16'h0002;
  localparam logic [15:0] STATUS_FAIL = 16'h0004;

  // ==========================================================================
  // Chip
  // ==========================================================================

  `include "scs_chip_pins.vh"

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    lnk_clk = 1'b0;
    #(3.3);
    forever #(LINK_PERIOD_NS / 2.0) lnk_clk = !lnk_clk;
  end

  // ==========================================================================
  // Macro accesses
  // ==========================================================================

  // Every BIST access is counted at the macro pins on the rising edge of its
  // BIST clock. The accesses of one run must fall into four windows, one per
  // group in order, with the macros of exactly one group in each.
  integer writes      [0:MACROS-1];
  integer reads       [0:MACROS-1];
  real    first_ns    [0:MACROS-1];
  real    last_ns     [0:MACROS-1];
  integer group_of    [0:MACROS-1];
  integer busy_cycles;
  integer crowded;
  integer active_now;
  integer access_errors;

  // Groups of the specification, three macros each in BIST_FAIL bit order:
  // u_fifo, u_hist0 to u_hist4, u_rec, u_acc0 to u_acc4
  initial begin : group_table
    integer m;
    for (m = 0; m < MACROS; m = m + 1)
      group_of[m] = m / (MACROS / GROUPS);
  end

  task clear_accesses;
    integer m;
    begin
      for (m = 0; m < MACROS; m = m + 1) begin
        writes[m]   = 0;
        reads[m]    = 0;
        first_ns[m] = -1.0;
        last_ns[m]  = -1.0;
      end
      busy_cycles   = 0;
      crowded       = 0;
      access_errors = 0;
    end
  endtask

  task note_access(input integer macro, input wrote, input read);
    begin
      if (wrote !== 1'b0 || read !== 1'b0) begin
        if (wrote === 1'b1)
          writes[macro] = writes[macro] + 1;
        if (read === 1'b1)
          reads[macro] = reads[macro] + 1;
        if (wrote !== 1'b1 && wrote !== 1'b0 || read !== 1'b1 && read !== 1'b0) begin
          access_errors = access_errors + 1;
          if (access_errors <= 5)
            $display("bist: unknown BIST enable at macro %0d at %0.2f ns", macro, $realtime);
        end
        if (first_ns[macro] < 0.0)
          first_ns[macro] = $realtime;
        last_ns[macro] = $realtime;
        active_now = active_now + 1;
      end
    end
  endtask

  // The monitors call note_access; this counts the macros busy in each cycle
  always @(negedge clk) begin
    if (active_now > 0)
      busy_cycles = busy_cycles + 1;
    if (active_now > 3)
      crowded = crowded + 1;
    active_now = 0;
  end

  `include "scs_bist_macros.vh"

  function [8*8-1:0] macro_name(input integer macro);
    case (macro)
      0:       macro_name = "u_fifo";
      1:       macro_name = "u_hist0";
      2:       macro_name = "u_hist1";
      3:       macro_name = "u_hist2";
      4:       macro_name = "u_hist3";
      5:       macro_name = "u_hist4";
      6:       macro_name = "u_rec";
      7:       macro_name = "u_acc0";
      8:       macro_name = "u_acc1";
      9:       macro_name = "u_acc2";
      10:      macro_name = "u_acc3";
      11:      macro_name = "u_acc4";
      default: macro_name = "?";
    endcase
  endfunction

  // ==========================================================================
  // Delays
  // ==========================================================================

  `include "scs_annotate.vh"

  // ==========================================================================
  // SPI
  // ==========================================================================

  `include "scs_spi_host.vh"

  task reg_write(input [6:0] address, input [15:0] data);
    reg [15:0] unused;
    begin
      spi_edges({1'b0, address, data, 8'h00}, 24, unused);
      spi_finish();
    end
  endtask

  integer errors;

  task reg_check(input [6:0] address, input [15:0] expected, input [8*40-1:0] where);
    reg [15:0] value;
    begin
      spi_read(address, value);
      if (value !== expected) begin
        errors = errors + 1;
        $display("bist: %0s: register 0x%02h reads 0x%04h, expected 0x%04h", where, address, value, expected);
      end else begin
        $display("bist: %0s: register 0x%02h reads 0x%04h", where, address, value);
      end
      $fflush;
    end
  endtask

  // ==========================================================================
  // One March run
  // ==========================================================================

  real start_ns;
  real run_ns;

  task march_run(input [15:0] command, input [15:0] fail_expected, input [8*24-1:0] label);
    integer m;
    integer g;
    real    group_start;
    real    group_end;
    begin
      clear_accesses();
      reg_write(REG_BIST_CTRL, command);
      start_ns = sclk_rise_ns;
      reg_check(REG_BIST_STATUS, STATUS_BUSY, "busy after the start");
      if (irq !== 1'b0) begin
        errors = errors + 1;
        $display("bist: %0s: irq is %b while the run is busy", label, irq);
      end

      while (irq !== 1'b1 && $realtime - start_ns < RUN_LIMIT_NS)
        @(posedge clk);
      run_ns = $realtime - start_ns;
      if (irq !== 1'b1) begin
        errors = errors + 1;
        $display("bist: %0s: irq did not rise within %0.1f us", label, RUN_LIMIT_NS / 1000.0);
      end else begin
        $display("bist: %0s: irq rose %0.3f us after the writing edge of the start command", label, run_ns / 1000.0);
      end

      // Accesses by macro and group
      for (m = 0; m < MACROS; m = m + 1) begin
        $display("bist: %0s: macro %2d %-8s group %0d  %5d writes %5d reads  %9.3f to %9.3f us",
                 label, m, macro_name(m), group_of[m], writes[m], reads[m],
                 (first_ns[m] - start_ns) / 1000.0, (last_ns[m] - start_ns) / 1000.0);
        if (writes[m] != MARCH_WRITES || reads[m] != MARCH_READS) begin
          errors = errors + 1;
          $display("bist: %0s: macro %0s saw %0d writes and %0d reads, expected %0d and %0d",
                   label, macro_name(m), writes[m], reads[m], MARCH_WRITES, MARCH_READS);
        end
      end
      for (g = 0; g < GROUPS; g = g + 1) begin
        group_start = -1.0;
        group_end   = -1.0;
        for (m = 0; m < MACROS; m = m + 1) begin
          if (group_of[m] == g) begin
            if (group_start < 0.0 || first_ns[m] < group_start)
              group_start = first_ns[m];
            if (last_ns[m] > group_end)
              group_end = last_ns[m];
          end
        end
        for (m = 0; m < MACROS; m = m + 1) begin
          if (group_of[m] != g && last_ns[m] >= group_start && first_ns[m] <= group_end) begin
            errors = errors + 1;
            $display("bist: %0s: macro %0s is accessed inside the window of group %0d", label, macro_name(m), g);
          end
        end
      end
      $display("bist: %0s: %0d cycles with accesses, %0d with more than three macros, %0d unknown enables",
               label, busy_cycles, crowded, access_errors);
      if (busy_cycles != RUN_CYCLES || crowded != 0 || access_errors != 0) begin
        errors = errors + 1;
        $display("bist: %0s: expected %0d cycles with accesses, none with more than three macros",
                 label, RUN_CYCLES);
      end

      // Status and fail flags after the run
      reg_check(REG_BIST_STATUS, fail_expected != 0 ? STATUS_DONE | STATUS_FAIL : STATUS_DONE,
                "status after the run");
      reg_check(REG_BIST_FAIL, fail_expected, "fail flags after the run");
      if (irq !== 1'b1) begin
        errors = errors + 1;
        $display("bist: %0s: irq is %b after the run, expected 1", label, irq);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  reg [8*8-1:0] run_name;
  reg [15:0]    fail_after_clear;

  initial begin
    rst_n     = 1'b0;
    lnk_d     = 8'h00;
    lnk_valid = 1'b0;
    lnk_frame = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    errors    = 0;
    active_now = 0;
    annotate("bist");

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    #(SPI_READY_NS);

    reg_check(REG_BIST_STATUS, 16'h0000, "status after reset");
    reg_check(REG_BIST_FAIL, 16'h0000, "fail flags after reset");
    if (irq !== 1'b0) begin
      errors = errors + 1;
      $display("bist: irq is %b after reset, expected 0", irq);
    end

    // The clean run is started by BIST_CTRL.start. The fault run holds one
    // read data bit and is started by start and clear together.
    if (!$value$plusargs("run=%s", run_name))
      run_name = "clean";
    if (run_name == "clean") begin
      march_run(16'h0001, 16'h0000, "clean run");
      fail_after_clear = 16'h0000;
    end else if (run_name == "fault") begin
      force_fault();
      $display("bist: fault: %0s", FAULT_TEXT);
      march_run(16'h0003, 16'h0001 << FAULT_MACRO, "fault run");
      release_fault();
      fail_after_clear = STATUS_FAIL;
    end else begin
      errors = errors + 1;
      $display("bist: no run '%0s', give +run=clean or +run=fault", run_name);
    end

    // BIST_CTRL.clear takes done and irq down and leaves the fail flags
    reg_write(REG_BIST_CTRL, 16'h0002);
    #(200.0);
    reg_check(REG_BIST_STATUS, fail_after_clear, "status after clear");
    if (irq !== 1'b0) begin
      errors = errors + 1;
      $display("bist: irq is %b after BIST_CTRL.clear, expected 0", irq);
    end

    if (errors == 0 && run_name == "clean")
      $display("BIST PASS clean run of %0.3f us, no fail flag", run_ns / 1000.0);
    else if (errors == 0)
      $display("BIST PASS fault run of %0.3f us, %0s alone flagged", run_ns / 1000.0, macro_name(FAULT_MACRO));
    else
      $display("BIST FAIL %0s run, %0d errors", run_name, errors);
    $finish;
  end

endmodule
