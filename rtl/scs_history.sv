// ----------------------------------------------------------------------------
// scs_history.sv  history writer over five macros
// ----------------------------------------------------------------------------

module scs_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_en,
  input  logic [4:0]   wr_en,
  input  logic [3:0]   lane,
  input  logic [8:0]   addr,
  input  logic [15:0]  wdata,

  input  logic         row_load,
  output logic [303:0] row,

  input  logic         bist_en,
  input  logic [3:0]   bist_group,
  input  logic         bist_rd,
  input  logic         bist_wr,
  input  logic [8:0]   bist_addr,
  input  logic [1:0]   bist_background,
  input  logic         bist_invert,
  input  logic         bist_clear,
  output logic [4:0]   bist_fail
);

  // ==========================================================================
  // Lane write data and mask
  // ==========================================================================

  logic [63:0] lane_data;
  logic [63:0] lane_mask;

  assign lane_data = {4{wdata}};
  assign lane_mask = {{16{lane[3]}}, {16{lane[2]}}, {16{lane[1]}}, {16{lane[0]}}};

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] rdata [5];

  scs_sram_1p #(
    .BITS  (64),
    .GROUP (0)
  ) u_hist0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_en           (rd_en),
    .wr_en           (wr_en[0]),
    .addr            (addr),
    .wdata           (lane_data),
    .wmask           (lane_mask),
    .rdata           (rdata[0]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[0])
  );

  scs_sram_1p #(
    .BITS  (64),
    .GROUP (0)
  ) u_hist1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_en           (rd_en),
    .wr_en           (wr_en[1]),
    .addr            (addr),
    .wdata           (lane_data),
    .wmask           (lane_mask),
    .rdata           (rdata[1]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1])
  );

  scs_sram_1p #(
    .BITS  (64),
    .GROUP (1)
  ) u_hist2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_en           (rd_en),
    .wr_en           (wr_en[2]),
    .addr            (addr),
    .wdata           (lane_data),
    .wmask           (lane_mask),
    .rdata           (rdata[2]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[2])
  );

  scs_sram_1p #(
    .BITS  (64),
    .GROUP (1)
  ) u_hist3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_en           (rd_en),
    .wr_en           (wr_en[3]),
    .addr            (addr),
    .wdata           (lane_data),
    .wmask           (lane_mask),
    .rdata           (rdata[3]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3])
  );

  scs_sram_1p #(
    .BITS  (64),
    .GROUP (1)
  ) u_hist4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_en           (rd_en),
    .wr_en           (wr_en[4]),
    .addr            (addr),
    .wdata           (lane_data),
    .wmask           (lane_mask),
    .rdata           (rdata[4]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[4])
  );

  // ==========================================================================
  // Row transport to the spine
  // ==========================================================================

  // Slot 19 of a row is never written (the closing subsum takes its place),
  // so the transport register stops at slot 18.
  logic row_clk;

  scs_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= {rdata[4][47:0], rdata[3], rdata[2], rdata[1], rdata[0]};
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en != 5'd0));
      assert ((wr_en & (wr_en - 5'd1)) == 5'd0);
      assert (wr_en == 5'd0 || lane != 4'd0);
      assert ((lane & (lane - 4'd1)) == 4'd0);
    end
  end

endmodule
