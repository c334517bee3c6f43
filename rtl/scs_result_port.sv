// ----------------------------------------------------------------------------
// scs_result_port.sv  result queue and two-beat output
// ----------------------------------------------------------------------------

module scs_result_port (
  input  logic        clk,
  input  logic        core_por_rst_n,
  input  logic        core_clear,
  input  logic        res_wr_en,
  input  logic [15:0] res_wr_data,
  output logic [3:0]  res_free,

  input  logic        lnk_clk,
  input  logic        link_por_rst_n,
  input  logic        link_rst_n,
  input  logic        link_hold,
  input  logic        link_clear,
  output logic        queue_pending,
  output logic        port_recent,
  output logic        res_valid,
  output logic [7:0]  res_d
);

  // ==========================================================================
  // Core side
  // ==========================================================================

  // The pointers keep their values through a queue reset until both sides
  // have stopped, and are then cleared by the handshake.
  logic [15:0] entry [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_gray_sync;
  logic [3:0]  rd_bin_sync;

  assign rd_bin_sync = {rd_gray_sync[3],
                        ^rd_gray_sync[3:2],
                        ^rd_gray_sync[3:1],
                        ^rd_gray_sync[3:0]};

  assign res_free = 4'd8 - (wr_bin - rd_bin_sync);

  always_ff @(posedge clk or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (core_clear) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (res_wr_en) begin
      wr_bin  <= wr_bin + 4'd1;
      wr_gray <= (wr_bin + 4'd1) ^ ((wr_bin + 4'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (res_wr_en) begin
      entry[wr_bin[2:0]] <= res_wr_data;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_rd_sync
    scs_sync u_sync (
      .clk   (clk),
      .rst_n (core_por_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  always @(posedge clk) begin
    if (core_por_rst_n && res_wr_en) begin
      assert (res_free != 4'd0);
      assert (!core_clear);
    end
  end

  // ==========================================================================
  // Link side
  // ==========================================================================

  logic [3:0] rd_bin;
  logic [3:0] wr_gray_sync;
  logic       second_beat;
  logic [7:0] high_byte;
  logic       start;
  logic       launched_before;

  assign queue_pending = rd_gray != wr_gray_sync;
  assign start         = !second_beat && queue_pending && !link_hold;

  always_ff @(posedge lnk_clk or negedge link_por_rst_n) begin
    if (!link_por_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (link_clear) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (start) begin
      rd_bin  <= rd_bin + 4'd1;
      rd_gray <= (rd_bin + 4'd1) ^ ((rd_bin + 4'd1) >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_wr_sync
    scs_sync u_sync (
      .clk   (lnk_clk),
      .rst_n (link_por_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // Only the link reset clears this stage, so a result whose low byte has
  // left is completed across a core reset or BIST.
  always_ff @(posedge lnk_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      second_beat     <= 1'b0;
      res_valid       <= 1'b0;
      res_d           <= 8'd0;
      high_byte       <= 8'd0;
      launched_before <= 1'b0;
    end else begin
      launched_before <= res_valid;

      if (second_beat) begin
        second_beat <= 1'b0;
        res_valid   <= 1'b1;
        res_d       <= high_byte;
      end else if (start) begin
        second_beat <= 1'b1;
        res_valid   <= 1'b1;
        res_d       <= entry[rd_bin[2:0]][7:0];
        high_byte   <= entry[rd_bin[2:0]][15:8];
      end else begin
        res_valid <= 1'b0;
        res_d     <= 8'd0;
      end
    end
  end

  assign port_recent = res_valid | launched_before;

endmodule
