// ----------------------------------------------------------------------------
// scs_queue_reset.sv  domain resets and queue reset handshake
// ----------------------------------------------------------------------------

module scs_queue_reset (
  input  logic rst_n,
  input  logic test_mode,
  input  logic ctrl_core_reset,
  input  logic ctrl_link_reset,
  input  logic ctrl_queue_reset,

  input  logic clk,
  input  logic bist_active,
  input  logic closing_busy,
  output logic core_por_rst_n,
  output logic core_rst_n,
  output logic core_queue_rst_n,
  output logic core_clear,
  output logic drop,

  input  logic link_clk,
  input  logic queue_pending,
  input  logic port_recent,
  output logic link_por_rst_n,
  output logic link_rst_n,
  output logic link_queue_rst_n,
  output logic link_hold,
  output logic link_clear
);

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Each synchronizer takes one request, since logic that joins requests
  // of different sources ahead of it could glitch. CTRL keeps the queue
  // request as a register of its own for that reason. In test mode the
  // requests are masked, so that rst_n alone reaches every flop.
  logic core_request_n;
  logic link_request_n;
  logic queue_request_n;
  logic bist_request_n;

  assign core_request_n  = test_mode | !ctrl_core_reset;
  assign link_request_n  = test_mode | !ctrl_link_reset;
  assign queue_request_n = test_mode | !ctrl_queue_reset;
  assign bist_request_n  = test_mode | !bist_active;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic core_queue_only_n;

  scs_reset_sync u_core_por_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .request_n (1'b1),
    .test_mode (test_mode),
    .rst_n_out (core_por_rst_n)
  );

  scs_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .request_n (core_request_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  scs_reset_sync u_core_queue_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .request_n (queue_request_n),
    .test_mode (test_mode),
    .rst_n_out (core_queue_only_n)
  );

  // The synchronizers may resolve a common request one cycle apart, so the
  // queue reset takes the core reset too and never trails it. BIST running
  // is a register of this domain and needs no synchronizer. Two inputs can
  // only move apart between two states that both hold the reset, and then
  // just after a clock edge, so a runt can release no flop.
  assign core_queue_rst_n = core_queue_only_n & core_rst_n & bist_request_n;

  // ==========================================================================
  // Link domain
  // ==========================================================================

  // A result must not begin later than the second lnk_clk edge after the
  // request, so these synchronizers take their second stage on the falling
  // edge.
  logic link_queue_only_n;
  logic link_bist_n;

  scs_reset_sync u_link_por_sync (
    .clk       (link_clk),
    .rst_n_in  (rst_n),
    .request_n (1'b1),
    .test_mode (test_mode),
    .rst_n_out (link_por_rst_n)
  );

  scs_reset_sync #(
    .HALF_CYCLE (1'b1)
  ) u_link_sync (
    .clk       (link_clk),
    .rst_n_in  (rst_n),
    .request_n (link_request_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  scs_reset_sync #(
    .HALF_CYCLE (1'b1)
  ) u_link_queue_sync (
    .clk       (link_clk),
    .rst_n_in  (rst_n),
    .request_n (queue_request_n),
    .test_mode (test_mode),
    .rst_n_out (link_queue_only_n)
  );

  scs_reset_sync #(
    .HALF_CYCLE (1'b1)
  ) u_link_bist_sync (
    .clk       (link_clk),
    .rst_n_in  (rst_n),
    .request_n (bist_request_n),
    .test_mode (test_mode),
    .rst_n_out (link_bist_n)
  );

  // The three stages change on the falling edge, half a cycle from every
  // rising-edge register that this reset clears
  assign link_queue_rst_n = link_queue_only_n & link_bist_n & link_rst_n;
  assign link_hold        = !link_queue_rst_n;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Each side stops first and clears its queue pointers only once the other
  // side has stopped too, so neither side ever acts on a pointer that jumps.
  // The link side judges the result queue after the core has stopped
  // writing, with one more cycle for the last write pointer to settle.
  logic core_running;
  logic core_closing;
  logic core_stopped;
  logic core_stopped_sync;
  logic core_stopped_seen;
  logic core_lost;
  logic core_asserting;
  logic core_releasing;
  logic link_running;
  logic link_open;
  logic link_recent;
  logic link_judged;
  logic link_judged_sync;
  logic link_lost;
  logic link_lost_sync;
  logic link_asserting;
  logic link_cut;
  logic link_queue_lost;

  // The pipeline registers are cleared just after the edge at which the
  // queue reset asserts, so the closing state is taken at every edge and
  // read one edge later.
  assign core_asserting = core_running & !core_queue_rst_n;
  assign core_releasing = !core_running & core_queue_rst_n;
  assign core_clear     = core_stopped & link_judged_sync;

  always_ff @(posedge clk or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      core_running <= 1'b0;
      core_closing <= 1'b0;
      core_stopped <= 1'b0;
      core_lost    <= 1'b0;
      drop         <= 1'b0;
    end else begin
      core_running <= core_queue_rst_n;
      core_closing <= closing_busy;
      core_stopped <= !core_queue_rst_n;
      drop         <= core_releasing & (core_lost | link_lost_sync);

      if (core_asserting) begin
        core_lost <= core_closing;
      end else if (core_releasing) begin
        core_lost <= 1'b0;
      end
    end
  end

  scs_sync u_core_stopped_sync (
    .clk   (link_clk),
    .rst_n (link_por_rst_n),
    .d     (core_stopped),
    .q     (core_stopped_sync)
  );

  // A link reset masks the pins as it is written, so it cuts every beat
  // launched on the two rising edges before its synchronizer's falling
  // stage. Those beats are taken at that falling edge, before the output
  // stage clears.
  always_ff @(negedge link_clk or negedge link_por_rst_n) begin
    if (!link_por_rst_n) begin
      link_recent <= 1'b0;
    end else begin
      link_recent <= port_recent;
    end
  end

  assign link_asserting  = link_running & !link_queue_rst_n;
  assign link_cut        = link_open & !link_rst_n & link_recent;
  assign link_queue_lost = !link_queue_rst_n & core_stopped_seen & !link_judged & queue_pending;
  assign link_clear      = link_judged;

  always_ff @(posedge link_clk or negedge link_por_rst_n) begin
    if (!link_por_rst_n) begin
      link_running      <= 1'b0;
      link_open         <= 1'b0;
      core_stopped_seen <= 1'b0;
      link_judged       <= 1'b0;
      link_lost         <= 1'b0;
    end else begin
      link_running      <= link_queue_rst_n;
      link_open         <= link_rst_n;
      core_stopped_seen <= core_stopped_sync;

      if (link_queue_rst_n) begin
        link_judged <= 1'b0;
      end else if (core_stopped_seen) begin
        link_judged <= 1'b1;
      end

      if (link_asserting) begin
        link_lost <= link_cut;
      end else begin
        link_lost <= link_lost | link_cut | link_queue_lost;
      end
    end
  end

  scs_sync u_link_judged_sync (
    .clk   (clk),
    .rst_n (core_por_rst_n),
    .d     (link_judged),
    .q     (link_judged_sync)
  );

  scs_sync u_link_lost_sync (
    .clk   (clk),
    .rst_n (core_por_rst_n),
    .d     (link_lost),
    .q     (link_lost_sync)
  );

endmodule
