`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// scs_scan_tb.sv  scan shift and capture through every chain
// ----------------------------------------------------------------------------

module scs_scan_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  // The tester drives the inputs 5 ns after the rising edge of clk and
  // strobes the outputs 10 ns ahead of the next one (interface, section 1)
  localparam integer CHAINS         = 8;
  localparam integer MAX_LENGTH     = 512;
  localparam real    SHIFT_PERIOD   = 40.0;
  localparam real    DRIVE_NS       = 5.0;
  localparam real    STROBE_NS      = 30.0;
  localparam integer RESET_CYCLES   = 4;
  localparam integer REPORT_LIMIT   = 10;

  // ==========================================================================
  // Chip
  // ==========================================================================

  `include "scs_chip_pins.vh"

  // ==========================================================================
  // Chains
  // ==========================================================================

  // chain_state holds every chain flop as read through the hierarchy.
  // model holds what each flop must hold, x where it is not yet known.
  integer chain_length  [0:CHAINS-1];
  reg     chain_state   [0:CHAINS-1][0:MAX_LENGTH-1];
  reg     model         [0:CHAINS-1][0:MAX_LENGTH-1];
  reg     capture_value [0:CHAINS-1][0:MAX_LENGTH-1];
  reg     capture_window;
  integer longest;

  `include "scs_scan_chains.vh"

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer errors         [0:CHAINS-1];
  integer output_errors  [0:CHAINS-1];
  integer checked        [0:CHAINS-1];
  integer valid_errors;
  integer unknown_capture;
  integer phase_errors;
  reg [8*16-1:0] phase;

  // Every flop against the model, and the chain end at its result pin
  task check_chains;
    integer i;
    integer p;
    begin
      read_chains();
      for (i = 0; i < CHAINS; i = i + 1) begin
        for (p = 0; p < chain_length[i]; p = p + 1) begin
          if (model[i][p] === 1'b0 || model[i][p] === 1'b1 || phase == "capture") begin
            checked[i] = checked[i] + 1;
            if (chain_state[i][p] !== model[i][p]) begin
              errors[i] = errors[i] + 1;
              phase_errors = phase_errors + 1;
              if (errors[i] <= REPORT_LIMIT)
                $display("scan: chain %0d flop %0d holds %b, expected %b (%0s, %0.1f ns)",
                         i, p, chain_state[i][p], model[i][p], phase, $realtime);
            end
          end
        end
        if (model[i][chain_length[i] - 1] === 1'b0 || model[i][chain_length[i] - 1] === 1'b1 ||
            phase == "capture") begin
          if (res_d[i] !== model[i][chain_length[i] - 1]) begin
            output_errors[i] = output_errors[i] + 1;
            if (output_errors[i] <= REPORT_LIMIT)
              $display("scan: res_d[%0d] is %b, chain %0d ends on %b (%0s, %0.1f ns)",
                       i, res_d[i], i, model[i][chain_length[i] - 1], phase, $realtime);
          end
        end
      end
      if (res_valid !== 1'b0)
        valid_errors = valid_errors + 1;
    end
  endtask

  // The result pins settle this long after the rising edge of clk at most
  real rise_ns;
  real settle_ns;

  always @(res_d)
    if (rise_ns >= 0.0 && $realtime - rise_ns > settle_ns)
      settle_ns = $realtime - rise_ns;

  // ==========================================================================
  // Shift and capture periods
  // ==========================================================================

  // Rising-edge flops shift on the rising edge, and the falling-edge link
  // flops at the head of each chain take lnk_d on the falling edge of the
  // same period, so at the strobe flop p holds the bit driven p periods ago
  task shift_period(input [CHAINS-1:0] bits);
    integer i;
    integer p;
    begin
      clk = 1'b1;
      rise_ns = $realtime;
      for (i = 0; i < CHAINS; i = i + 1) begin
        for (p = chain_length[i] - 1; p > 0; p = p - 1)
          model[i][p] = model[i][p - 1];
        model[i][0] = bits[i];
      end
      #(DRIVE_NS) lnk_d = bits;
      #(SHIFT_PERIOD / 2.0 - DRIVE_NS) clk = 1'b0;
      #(STROBE_NS - SHIFT_PERIOD / 2.0);
      check_chains();
      #(SHIFT_PERIOD - STROBE_NS);
    end
  endtask

  // The tester holds clk low for one period while scan_en changes
  task idle_period(input scan_enable);
    begin
      #(SHIFT_PERIOD / 2.0) scan_en = scan_enable;
      #(SHIFT_PERIOD / 2.0);
    end
  endtask

  // Each flop takes the value at its scan mux on its own clock edge. A flop
  // whose clock gate stays closed keeps its loaded value.
  task capture_period(input [CHAINS-1:0] bits);
    integer i;
    integer p;
    begin
      for (i = 0; i < CHAINS; i = i + 1)
        for (p = 0; p < chain_length[i]; p = p + 1)
          capture_value[i][p] = model[i][p];
      phase_errors   = 0;
      capture_window = 1'b1;
      clk = 1'b1;
      rise_ns = $realtime;
      #(DRIVE_NS) lnk_d = bits;
      #(SHIFT_PERIOD / 2.0 - DRIVE_NS) clk = 1'b0;
      #(STROBE_NS - SHIFT_PERIOD / 2.0);
      for (i = 0; i < CHAINS; i = i + 1)
        for (p = 0; p < chain_length[i]; p = p + 1) begin
          model[i][p] = capture_value[i][p];
          if (capture_value[i][p] !== 1'b0 && capture_value[i][p] !== 1'b1)
            unknown_capture = unknown_capture + 1;
        end
      phase = "capture";
      check_chains();
      #(SHIFT_PERIOD - STROBE_NS);
      capture_window = 1'b0;
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  reg [31:0] random_state [0:CHAINS-1];

  function [CHAINS-1:0] random_bits(input dummy);
    integer i;
    begin
      for (i = 0; i < CHAINS; i = i + 1) begin
        random_state[i] = random_state[i] ^ (random_state[i] << 13);
        random_state[i] = random_state[i] ^ (random_state[i] >> 17);
        random_state[i] = random_state[i] ^ (random_state[i] << 5);
        random_bits[i]  = random_state[i][31];
      end
    end
  endfunction

  task run_phase(input [8*16-1:0] name, input integer kind);
    integer n;
    begin
      phase        = name;
      phase_errors = 0;
      for (n = 0; n <= longest; n = n + 1) begin
        case (kind)
          0:       shift_period(n == 0 ? {CHAINS{1'b1}} : {CHAINS{1'b0}});
          1:       shift_period({CHAINS{1'b1}});
          default: shift_period(random_bits(1'b0));
        endcase
      end
      $display("scan: %0s, %0d shift periods, %0d flop errors", name, longest + 1, phase_errors);
      $fflush;
    end
  endtask

  // ==========================================================================
  // Delays
  // ==========================================================================

  `include "scs_annotate.vh"

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer i;
  integer p;
  integer total_errors;
  integer seed;

  initial begin
    clk            = 1'b0;
    rst_n          = 1'b0;
    lnk_clk        = 1'b0;
    lnk_d          = 8'h00;
    lnk_valid      = 1'b0;
    lnk_frame      = 1'b0;
    spi_sclk       = 1'b0;
    spi_cs_n       = 1'b1;
    spi_mosi       = 1'b0;
    scan_en        = 1'b1;
    test_mode      = 1'b1;
    capture_window = 1'b0;
    rise_ns        = -1.0;
    settle_ns      = 0.0;
    valid_errors   = 0;
    unknown_capture = 0;
    phase          = "reset";
    annotate("scan");

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (i = 0; i < CHAINS; i = i + 1)
      random_state[i] = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ ((i + 1) * 32'h7FEB352D);

    load_chain_lengths();
    longest = 0;
    for (i = 0; i < CHAINS; i = i + 1) begin
      errors[i]        = 0;
      output_errors[i] = 0;
      checked[i]       = 0;
      if (chain_length[i] < 1 || chain_length[i] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d is not between 1 and %0d", i, chain_length[i], MAX_LENGTH);
        $finish;
      end
      if (chain_length[i] > longest)
        longest = chain_length[i];
      for (p = 0; p < MAX_LENGTH; p = p + 1)
        model[i][p] = 1'bx;
    end

    // Reset with clk running, then release between edges
    repeat (RESET_CYCLES) begin
      #(SHIFT_PERIOD / 2.0) clk = 1'b1;
      #(SHIFT_PERIOD / 2.0) clk = 1'b0;
    end
    #(SHIFT_PERIOD / 4.0) rst_n = 1'b1;
    #(SHIFT_PERIOD * 3.0 / 4.0);

    // A single one walks through zeros, so that every flop is seen to take
    // it in its own period and give it on, then a flush of ones
    run_phase("walking one", 0);
    run_phase("flush of ones", 1);

    // Load, capture, and a second load that unloads the capture
    run_phase("first load", 2);
    idle_period(1'b0);
    capture_period(random_bits(1'b0));
    $display("scan: capture, %0d flop errors, %0d flops captured an unknown value", phase_errors, unknown_capture);
    idle_period(1'b1);
    run_phase("second load", 2);

    judge();
    $finish;
  end

  task judge;
    begin
      total_errors = valid_errors;
      for (i = 0; i < CHAINS; i = i + 1) begin
        total_errors = total_errors + errors[i] + output_errors[i];
        $display("scan: chain %0d lnk_d[%0d] to res_d[%0d], %0d flops, %0d flop checks, %0d flop errors, %0d output errors",
                 i, i, i, chain_length[i], checked[i], errors[i], output_errors[i]);
      end
      if (valid_errors != 0)
        $display("scan: res_valid was not 0 at %0d strobes", valid_errors);
      $display("scan: res_d settles at most %0.3f ns after the rising edge of clk in shift", settle_ns);
      if (total_errors == 0)
        $display("SCAN PASS %0d chains, walking one, flush, load, capture and unload", CHAINS);
      else
        $display("SCAN FAIL %0d errors", total_errors);
    end
  endtask

endmodule
