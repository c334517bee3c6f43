// ----------------------------------------------------------------------------
// scs_accumulator.sv  accumulator channel of four phases
// ----------------------------------------------------------------------------

module scs_accumulator #(
  parameter int CHANNEL = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [3:0]                  lane_load,
  input  logic                        lane_l5,
  input  logic [39:0]                 value_l5,
  input  logic [39:0]                 value_l1,

  input  logic                        rd_en,
  input  logic                        wr_en,
  input  logic [8:0]                  addr,
  input  logic                        add_en,
  input  logic                        add_clear,
  input  logic                        best_en,

  output logic [15:0]                 best_value,
  output logic [1:0]                  best_lane,

  input  logic                        bist_en,
  input  logic [3:0]                  bist_group,
  input  logic                        bist_rd,
  input  logic                        bist_wr,
  input  logic [8:0]                  bist_addr,
  input  logic [1:0]                  bist_background,
  input  logic                        bist_invert,
  input  logic                        bist_clear,
  output logic                        bist_fail
);

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [39:0] lanes;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic       lane_clk;
    logic [9:0] value;

    scs_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= lane_l5 ? value_l5[10*l +: 10] : value_l1[10*l +: 10];
    end

    assign lanes[10*l +: 10] = value;
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  // The macro data of a first window is not read, and counts as zero.
  logic [63:0] rdata;
  logic [63:0] sum_next;
  logic [63:0] sum;
  logic        sum_clk;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      sum_next[16*l +: 16] = (add_clear ? 16'd0 : rdata[16*l +: 16]) + {6'd0, lanes[10*l +: 10]};
    end
  end

  scs_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (add_en),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  scs_sram_1p #(
    .BITS  (64),
    .GROUP (CHANNEL < 2 ? 2 : 3)
  ) u_sram (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_en           (rd_en),
    .wr_en           (wr_en),
    .addr            (addr),
    .wdata           (sum),
    .wmask           ({64{1'b1}}),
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
  // Best of four
  // ==========================================================================

  // A higher lane wins only with a strictly larger sum, which keeps the
  // smallest phase on a tie.
  logic [15:0] low_value;
  logic        low_lane;
  logic [15:0] high_value;
  logic        high_lane;
  logic        high_wins;
  logic        best_clk;

  assign low_lane   = sum[31:16] > sum[15:0];
  assign low_value  = low_lane ? sum[31:16] : sum[15:0];
  assign high_lane  = sum[63:48] > sum[47:32];
  assign high_value = high_lane ? sum[63:48] : sum[47:32];
  assign high_wins  = high_value > low_value;

  scs_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_en),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_value <= high_wins ? high_value : low_value;
    best_lane  <= high_wins ? {1'b1, high_lane} : {1'b0, low_lane};
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en));
    end
  end

endmodule
