// ----------------------------------------------------------------------------
// scs_combiner.sv  sign-combining adder trees and magnitudes
// ----------------------------------------------------------------------------

module scs_combiner
  import scs_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,

  input  logic                            row_load,
  input  logic [303:0]                    row_history,
  input  logic [15:0]                     last_subsum,

  input  logic [HYPOTHESES*20-1:0]        signs,
  input  logic [HYPOTHESES*5-1:0]         sign_counts,
  input  logic [2:0]                      stage_load,

  output logic [PHASES*10-1:0]            phase_l5,
  output logic [PHASES*10-1:0]            phase_l1
);

  localparam int H = HYPOTHESES;

  // Each subsum enters the tree with its MSB inverted, as an unsigned value
  // 128 above the signed one. The offset of the 20 slots (-2560) and the +1
  // of every negated slot are folded into one constant operand, 0x1600 plus
  // the count of negated slots. All sums are taken modulo 2^13, which holds
  // the exact result (at most 2560 in magnitude).
  localparam logic [12:0] OFFSET = 13'h1600;

  typedef logic [12:0] sum_t;

  function automatic sum_t csa_sum(input sum_t a, input sum_t b, input sum_t c);
    return a ^ b ^ c;
  endfunction

  function automatic sum_t csa_carry(input sum_t a, input sum_t b, input sum_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Row slots
  // ==========================================================================

  logic        row_clk;
  logic [15:0] last_q;
  logic [15:0] slot [SLOTS];

  scs_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    last_q <= last_subsum;
  end

  always_comb begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      slot[k] = row_history[16*k +: 16];
    end
    slot[SLOTS-1] = last_q;
  end

  // ==========================================================================
  // Stage 1: signs and carry-save trees
  // ==========================================================================

  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_stage_gate
    scs_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // 21 operands to 2 in seven levels of 3:2 compressors, for I (part 1)
  // and Q (part 0) of every hypothesis
  sum_t sum_next   [H][2];
  sum_t carry_next [H][2];

  for (genvar h = 0; h < H; h++) begin : g_hypothesis
    for (genvar c = 0; c < 2; c++) begin : g_part
      sum_t operand [21];
      sum_t level1  [14];
      sum_t level2  [10];
      sum_t level3  [7];
      sum_t level4  [5];
      sum_t level5  [4];
      sum_t level6  [3];

      for (genvar k = 0; k < SLOTS; k++) begin : g_operand
        logic negate;

        assign negate     = signs[20*h+k];
        assign operand[k] = {5'd0, ~slot[k][8*c+7] ^ negate, slot[k][8*c +: 7] ^ {7{negate}}};
      end

      assign operand[20] = OFFSET | {8'd0, sign_counts[5*h +: 5]};

      for (genvar g = 0; g < 7; g++) begin : g_level1
        assign level1[2*g]   = csa_sum(operand[3*g], operand[3*g+1], operand[3*g+2]);
        assign level1[2*g+1] = csa_carry(operand[3*g], operand[3*g+1], operand[3*g+2]);
      end

      for (genvar g = 0; g < 4; g++) begin : g_level2
        assign level2[2*g]   = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
        assign level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
      end
      assign level2[8] = level1[12];
      assign level2[9] = level1[13];

      for (genvar g = 0; g < 3; g++) begin : g_level3
        assign level3[2*g]   = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
        assign level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
      end
      assign level3[6] = level2[9];

      for (genvar g = 0; g < 2; g++) begin : g_level4
        assign level4[2*g]   = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
        assign level4[2*g+1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
      end
      assign level4[4] = level3[6];

      assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
      assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
      assign level5[2] = level4[3];
      assign level5[3] = level4[4];

      assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
      assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);
      assign level6[2] = level5[3];

      assign sum_next[h][c]   = csa_sum(level6[0], level6[1], level6[2]);
      assign carry_next[h][c] = csa_carry(level6[0], level6[1], level6[2]);
    end
  end

  // Bit 12 of every final sum is 1 and bits 1 and 0 of every final carry
  // are 0, whatever the operands: the carries of each level are shifted up
  // one place, the three last operands of the final compressor all have a
  // clear bit 0, and no carry reaches bit 12 of the sum. The registers hold
  // only the bits that vary (12 of the sum, 11 of the carry), and stage 2
  // puts the constant bits back. Built with STAGE1_CHECK, the bench asserts
  // the three constant bits on every value that stage 1 loads.
  logic [11:0] i_sum   [H];
  logic [12:2] i_carry [H];
  logic [11:0] q_sum   [H];
  logic [12:2] q_carry [H];

  always_ff @(posedge stage_clk[0]) begin
    for (int h = 0; h < H; h++) begin
      i_sum[h]   <= sum_next[h][1][11:0];
      i_carry[h] <= carry_next[h][1][12:2];
      q_sum[h]   <= sum_next[h][0][11:0];
      q_carry[h] <= carry_next[h][0][12:2];
    end
  end

  // ==========================================================================
  // Stage 2: sums and absolute values
  // ==========================================================================

  logic [11:0] i_abs_next [H];
  logic [11:0] q_abs_next [H];

  always_comb begin
    sum_t i_total;
    sum_t q_total;

    for (int h = 0; h < H; h++) begin
      i_total = {1'b1, i_sum[h]} + {i_carry[h], 2'b00};
      q_total = {1'b1, q_sum[h]} + {q_carry[h], 2'b00};

      i_abs_next[h] = i_total[12] ? 12'(-i_total) : i_total[11:0];
      q_abs_next[h] = q_total[12] ? 12'(-q_total) : q_total[11:0];
    end
  end

  logic [11:0] i_abs [H];
  logic [11:0] q_abs [H];

  always_ff @(posedge stage_clk[1]) begin
    for (int h = 0; h < H; h++) begin
      i_abs[h] <= i_abs_next[h];
      q_abs[h] <= q_abs_next[h];
    end
  end

  // ==========================================================================
  // Stage 3: magnitudes
  // ==========================================================================

  logic [9:0] magnitude_next [H];

  always_comb begin
    logic [11:0] larger;
    logic [11:0] smaller;
    logic [11:0] exact;

    for (int h = 0; h < H; h++) begin
      larger  = i_abs[h] >= q_abs[h] ? i_abs[h] : q_abs[h];
      smaller = i_abs[h] >= q_abs[h] ? q_abs[h] : i_abs[h];
      exact   = larger + (smaller >> 1);

      magnitude_next[h] = 10'(exact >> 2);
    end
  end

  logic [9:0] magnitude [H];

  always_ff @(posedge stage_clk[2]) begin
    for (int h = 0; h < H; h++) begin
      magnitude[h] <= magnitude_next[h];
    end
  end

  // ==========================================================================
  // Phase values
  // ==========================================================================

  // Phase f comes from hypothesis f mod H of an L5 pass, and from the pair of
  // edge f mod H/2 of an L1 pass. Both candidates are given for every phase,
  // and the lane of the phase picks one by the mode. The L1 pair maximum is
  // left to the transport cycle towards the accumulator channels, which
  // carries no other logic.
  logic [9:0] pair_max [H/2];

  always_comb begin
    for (int e = 0; e < H / 2; e++) begin
      pair_max[e] = magnitude[2*e+1] > magnitude[2*e] ? magnitude[2*e+1] : magnitude[2*e];
    end

    for (int f = 0; f < PHASES; f++) begin
      phase_l5[10*f +: 10] = magnitude[f % H];
      phase_l1[10*f +: 10] = pair_max[f % (H / 2)];
    end
  end

endmodule
