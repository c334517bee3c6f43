// ----------------------------------------------------------------------------
// scs_sram_1p.sv  single-port 512-word macro with BIST checker
// ----------------------------------------------------------------------------

module scs_sram_1p #(
  parameter int BITS  = 64,
  parameter int GROUP = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            rd_en,
  input  logic            wr_en,
  input  logic [8:0]      addr,
  input  logic [BITS-1:0] wdata,
  input  logic [BITS-1:0] wmask,
  output logic [BITS-1:0] rdata,

  input  logic            bist_en,
  input  logic [3:0]      bist_group,
  input  logic            bist_rd,
  input  logic            bist_wr,
  input  logic [8:0]      bist_addr,
  input  logic [1:0]      bist_background,
  input  logic            bist_invert,
  input  logic            bist_clear,
  output logic            bist_fail
);

  // ==========================================================================
  // BIST data background
  // ==========================================================================

  logic            bist_selected;
  logic [BITS-1:0] bist_pattern;

  assign bist_selected = bist_en & bist_group[GROUP];

  always_comb begin
    for (int j = 0; j < BITS; j++) begin
      bist_pattern[j] = bist_invert ^ (bist_background == 2'd1 && (j[0] ^ bist_addr[0]));
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [BITS-1:0] macro_dout;

  if (BITS == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (rd_en | wr_en),
      .A_WEN       (wr_en),
      .A_REN       (rd_en),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_selected & (bist_rd | bist_wr)),
      .A_BIST_WEN  (bist_selected & bist_wr),
      .A_BIST_REN  (bist_selected & bist_rd),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_pattern),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (rd_en | wr_en),
      .A_WEN       (wr_en),
      .A_REN       (rd_en),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_selected & (bist_rd | bist_wr)),
      .A_BIST_WEN  (bist_selected & bist_wr),
      .A_BIST_REN  (bist_selected & bist_rd),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_pattern),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // DOUT only changes after a read, so the capture register loads every cycle
  // and no enable logic sits between the macro pins and the flops.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  // These flops have no reset, because the wrapper reset is held for the whole
  // BIST run. The controller asserts bist_clear while it is itself in reset.
  logic [1:0]      check_pending;
  logic [1:0]      check_addr0;
  logic [1:0]      check_checkerboard;
  logic [1:0]      check_invert;
  logic [BITS-1:0] expected;

  always_ff @(posedge clk) begin
    check_pending      <= {check_pending[0], bist_selected & bist_rd};
    check_addr0        <= {check_addr0[0], bist_addr[0]};
    check_checkerboard <= {check_checkerboard[0], bist_background == 2'd1};
    check_invert       <= {check_invert[0], bist_invert};
  end

  always_comb begin
    for (int j = 0; j < BITS; j++) begin
      expected[j] = check_invert[1] ^ (check_checkerboard[1] & (j[0] ^ check_addr0[1]));
    end
  end

  always_ff @(posedge clk) begin
    bist_fail <= !bist_clear & (bist_fail | (check_pending[1] & (|(rdata ^ expected))));
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && rd_en) begin
      assert (!wr_en);
    end
    if (bist_en) begin
      assert (!(rd_en || wr_en));
    end
  end

endmodule
