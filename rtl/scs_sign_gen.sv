// ----------------------------------------------------------------------------
// scs_sign_gen.sv  sign vectors of the hypotheses of one pass
// ----------------------------------------------------------------------------

module scs_sign_gen
  import scs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       issue_valid,
  input  logic [2:0]                 issue_pass,
  input  logic                       issue_l5,
  input  logic                       issue_overlay,
  input  logic [19:0]                cfg_overlay0,
  input  logic [19:0]                cfg_overlay1,

  output logic [HYPOTHESES*20-1:0]   signs,
  output logic [HYPOTHESES*5-1:0]    sign_counts
);

  localparam int H = HYPOTHESES;

  // ==========================================================================
  // Overlay of the cell
  // ==========================================================================

  logic [19:0] overlay;
  logic [4:0]  overlay_count;

  assign overlay = issue_overlay ? cfg_overlay1 : cfg_overlay0;

  always_comb begin
    overlay_count = 5'd0;
    for (int k = 0; k < SLOTS; k++) begin
      overlay_count = overlay_count + {4'd0, overlay[k]};
    end
  end

  // ==========================================================================
  // Sign vectors
  // ==========================================================================

  // Every index below is a constant of the loop, so each sign bit is a small
  // AND-OR over the pass number. An L5 phase rotates the overlay and keeps
  // its count of negated slots. L1 hypotheses past edge 19 in the last pass
  // come out as zero and are never loaded by an accumulator lane.
  logic [HYPOTHESES*20-1:0] signs_next;
  logic [HYPOTHESES*5-1:0]  counts_next;

  always_comb begin
    signs_next  = '0;
    counts_next = '0;

    for (int p = 0; p < PASSES_L1; p++) begin
      if (issue_pass == 3'(p)) begin
        for (int i = 0; i < H; i++) begin
          if (issue_l5) begin
            for (int k = 0; k < SLOTS; k++) begin
              signs_next[20*i+k] = overlay[(k + p * H + i) % SLOTS];
            end
            counts_next[5*i +: 5] = overlay_count;
          end else if (i % 2 == 1) begin
            for (int k = 0; k < SLOTS; k++) begin
              signs_next[20*i+k] = k >= (p * H + i) / 2;
            end
            counts_next[5*i +: 5] = (p * H + i) / 2 < SLOTS ? 5'(SLOTS - (p * H + i) / 2) : 5'd0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic sign_clk;

  scs_clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (sign_clk)
  );

  always_ff @(posedge sign_clk or negedge rst_n) begin
    if (!rst_n) begin
      signs       <= '0;
      sign_counts <= '0;
    end else begin
      signs       <= signs_next;
      sign_counts <= counts_next;
    end
  end

endmodule
