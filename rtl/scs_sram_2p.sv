// ----------------------------------------------------------------------------
// scs_sram_2p.sv  two-clock 512x16 macro with BIST checker
// ----------------------------------------------------------------------------

module scs_sram_2p #(
  parameter int GROUP = 0
) (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data,

  input  logic        bist_en,
  input  logic [3:0]  bist_group,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_background,
  input  logic        bist_invert,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // ==========================================================================
  // BIST data background
  // ==========================================================================

  logic        bist_selected;
  logic [15:0] bist_pattern;

  assign bist_selected = bist_en & bist_group[GROUP];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      bist_pattern[j] = bist_invert ^ (bist_background == 2'd1 && (j[0] ^ bist_addr[0]));
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  // BIST writes through port A and reads through port B, both on rd_clk.
  logic [15:0] macro_dout;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (rd_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_selected & bist_wr),
    .A_BIST_WEN  (bist_selected & bist_wr),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_pattern),
    .A_BIST_BM   (16'hFFFF),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (16'h0000),
    .B_BIST_CLK  (rd_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_selected & bist_rd),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_selected & bist_rd),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // DOUT only changes after a read, so the capture register loads every cycle
  // and no enable logic sits between the macro pins and the flops.
  always_ff @(posedge rd_clk) begin
    rd_data <= macro_dout;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  // These flops have no reset, because the wrapper reset is held for the whole
  // BIST run. The controller asserts bist_clear while it is itself in reset.
  logic [1:0]  check_pending;
  logic [1:0]  check_addr0;
  logic [1:0]  check_checkerboard;
  logic [1:0]  check_invert;
  logic [15:0] expected;

  always_ff @(posedge rd_clk) begin
    check_pending      <= {check_pending[0], bist_selected & bist_rd};
    check_addr0        <= {check_addr0[0], bist_addr[0]};
    check_checkerboard <= {check_checkerboard[0], bist_background == 2'd1};
    check_invert       <= {check_invert[0], bist_invert};
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      expected[j] = check_invert[1] ^ (check_checkerboard[1] & (j[0] ^ check_addr0[1]));
    end
  end

  always_ff @(posedge rd_clk) begin
    bist_fail <= !bist_clear & (bist_fail | (check_pending[1] & (|(rd_data ^ expected))));
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always @(posedge rd_clk) begin
    if (rd_rst_n && bist_en) begin
      assert (!rd_en);
    end
  end

  always @(posedge wr_clk) begin
    if (bist_en) begin
      assert (!wr_en);
    end
  end

endmodule
