// ----------------------------------------------------------------------------
// scs_record.sv  cell record macro and its write words
// ----------------------------------------------------------------------------

module scs_record (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [8:0]  addr,
  output logic [31:0] rdata,

  input  logic        update_en,
  input  logic        update_restart,
  input  logic        close_select,
  input  logic [4:0]  close_phase,
  input  logic [15:0] close_metric,
  input  logic [5:0]  close_windows,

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

  // Record word: [31:27] best phase, [26:11] metric, [10:5] windows, [4:0] slot
  localparam logic [31:0] RESTART_WORD = 32'h0000_0001;

  // ==========================================================================
  // Write words
  // ==========================================================================

  // A cell that does not close is decided two cycles after its record read
  // and writes one cycle later. Only its slot changes, and it never reaches
  // this path with a slot above 18.
  logic [31:0] update_word;
  logic [31:0] close_word;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (update_en) begin
      update_word <= update_restart ? RESTART_WORD : {rdata[31:5], rdata[4:0] + 5'd1};
    end
  end

  assign close_word = {close_phase, close_metric, close_windows, 5'd0};
  assign wdata      = close_select ? close_word : update_word;

  // ==========================================================================
  // Macro
  // ==========================================================================

  scs_sram_1p #(
    .BITS  (32),
    .GROUP (2)
  ) u_rec (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_en           (rd_en),
    .wr_en           (wr_en),
    .addr            (addr),
    .wdata           (wdata),
    .wmask           ({32{1'b1}}),
    .rdata           (rdata),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en));
      assert (!close_select || wr_en);
      if (update_en && !update_restart) begin
        assert (rdata[4:0] < 5'd19);
      end
    end
  end

endmodule
