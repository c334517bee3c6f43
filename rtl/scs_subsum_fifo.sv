// ----------------------------------------------------------------------------
// scs_subsum_fifo.sv  two-clock subsum FIFO with frame-start queue
// ----------------------------------------------------------------------------

module scs_subsum_fifo (
  input  logic        wr_clk,
  input  logic        wr_por_rst_n,
  input  logic        wr_clear,
  input  logic        push,
  input  logic [15:0] push_data,
  input  logic        push_frame,
  input  logic        push_error,
  output logic        fifo_full,
  output logic        frame_full,

  input  logic        rd_clk,
  input  logic        rd_por_rst_n,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        fifo_rd_en,
  output logic        fifo_empty,
  output logic [15:0] fifo_rd_data,
  output logic        fifo_rd_frame,
  output logic        fifo_rd_error,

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
  // Write side
  // ==========================================================================

  logic [9:0] issue_gray;
  logic [1:0] frame_rd_gray;
  logic [9:0] wr_bin;
  logic [9:0] wr_gray;
  logic [9:0] issue_gray_sync;
  logic [1:0] frame_wr_gray;
  logic [1:0] frame_rd_gray_sync;
  logic [8:0] frame_addr  [2];
  logic       frame_error [2];
  logic       frame_wr_index;

  assign fifo_full  = (wr_bin ^ (wr_bin >> 1)) == {~issue_gray_sync[9:8], issue_gray_sync[7:0]};
  assign frame_full = frame_wr_gray == ~frame_rd_gray_sync;

  assign frame_wr_index = frame_wr_gray[1] ^ frame_wr_gray[0];

  // The frame-start entry is published with the word's write, while the word
  // pointer is published one cycle later. The core thus always sees the entry
  // before the word that it marks. A queue reset clears the pointers only
  // once both sides have stopped.
  always_ff @(posedge wr_clk or negedge wr_por_rst_n) begin
    if (!wr_por_rst_n) begin
      wr_bin        <= 10'd0;
      wr_gray       <= 10'd0;
      frame_wr_gray <= 2'd0;
    end else if (wr_clear) begin
      wr_bin        <= 10'd0;
      wr_gray       <= 10'd0;
      frame_wr_gray <= 2'd0;
    end else begin
      wr_gray <= wr_bin ^ (wr_bin >> 1);

      if (push) begin
        wr_bin <= wr_bin + 10'd1;
      end

      if (push && push_frame) begin
        frame_wr_gray <= {frame_wr_gray[0], ~frame_wr_gray[1]};
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push && push_frame) begin
      frame_addr[frame_wr_index]  <= wr_bin[8:0];
      frame_error[frame_wr_index] <= push_error;
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_issue_sync
    scs_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_por_rst_n),
      .d     (issue_gray[i]),
      .q     (issue_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_frame_rd_sync
    scs_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_por_rst_n),
      .d     (frame_rd_gray[i]),
      .q     (frame_rd_gray_sync[i])
    );
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic        issue;
  logic [9:0]  issue_bin;
  logic [15:0] macro_rd_data;

  scs_sram_2p #(
    .GROUP (0)
  ) u_fifo (
    .wr_clk          (wr_clk),
    .wr_en           (push),
    .wr_addr         (wr_bin[8:0]),
    .wr_data         (push_data),
    .rd_clk          (rd_clk),
    .rd_rst_n        (rd_rst_n),
    .rd_en           (issue),
    .rd_addr         (issue_bin[8:0]),
    .rd_data         (macro_rd_data),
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
  // Read issue
  // ==========================================================================

  // Words are read ahead into a three-entry buffer because the macro data
  // reaches the capture register two cycles after the read. The issue logic
  // sees only registers, so the macro pins do not wait on the sequencer.
  logic [9:0] wr_gray_sync;
  logic [1:0] frame_wr_gray_sync;
  logic       frame_rd_index;
  logic       frame_pending;
  logic       frame_match;
  logic [1:0] reserved;
  logic       pop;

  assign frame_rd_index = frame_rd_gray[1] ^ frame_rd_gray[0];
  assign frame_pending  = frame_rd_gray != frame_wr_gray_sync;
  assign frame_match    = frame_pending && frame_addr[frame_rd_index] == issue_bin[8:0];

  assign issue = rd_rst_n && issue_gray != wr_gray_sync && reserved != 2'd3;

  always_ff @(posedge rd_clk or negedge rd_por_rst_n) begin
    if (!rd_por_rst_n) begin
      issue_bin     <= 10'd0;
      issue_gray    <= 10'd0;
      frame_rd_gray <= 2'd0;
    end else if (rd_clear) begin
      issue_bin     <= 10'd0;
      issue_gray    <= 10'd0;
      frame_rd_gray <= 2'd0;
    end else begin
      if (issue) begin
        issue_bin  <= issue_bin + 10'd1;
        issue_gray <= (issue_bin + 10'd1) ^ ((issue_bin + 10'd1) >> 1);
      end

      if (issue && frame_match) begin
        frame_rd_gray <= {frame_rd_gray[0], ~frame_rd_gray[1]};
      end
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      reserved <= 2'd0;
    end else begin
      reserved <= reserved + {1'b0, issue} - {1'b0, pop};
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_wr_sync
    scs_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_por_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_frame_wr_sync
    scs_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_por_rst_n),
      .d     (frame_wr_gray[i]),
      .q     (frame_wr_gray_sync[i])
    );
  end

  // ==========================================================================
  // Read-ahead buffer
  // ==========================================================================

  logic [1:0]  landing;
  logic [1:0]  landing_frame;
  logic [1:0]  landing_error;
  logic [15:0] buffer_data  [3];
  logic        buffer_frame [3];
  logic        buffer_error [3];
  logic [1:0]  land_index;
  logic [1:0]  pop_index;
  logic [1:0]  stored;

  assign fifo_empty = stored == 2'd0;
  assign pop        = fifo_rd_en & !fifo_empty;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      landing       <= 2'd0;
      landing_frame <= 2'd0;
      landing_error <= 2'd0;
      land_index    <= 2'd0;
      pop_index     <= 2'd0;
      stored        <= 2'd0;
      fifo_rd_frame <= 1'b0;
      fifo_rd_error <= 1'b0;
    end else begin
      landing       <= {landing[0], issue};
      landing_frame <= {landing_frame[0], issue & frame_match};
      landing_error <= {landing_error[0], issue & frame_match & frame_error[frame_rd_index]};

      if (landing[1]) begin
        land_index <= land_index == 2'd2 ? 2'd0 : land_index + 2'd1;
      end

      if (pop) begin
        pop_index     <= pop_index == 2'd2 ? 2'd0 : pop_index + 2'd1;
        fifo_rd_frame <= buffer_frame[pop_index];
        fifo_rd_error <= buffer_error[pop_index];
      end

      stored <= stored + {1'b0, landing[1]} - {1'b0, pop};
    end
  end

  always_ff @(posedge rd_clk) begin
    if (landing[1]) begin
      buffer_data[land_index]  <= macro_rd_data;
      buffer_frame[land_index] <= landing_frame[1];
      buffer_error[land_index] <= landing_error[1];
    end

    if (pop) begin
      fifo_rd_data <= buffer_data[pop_index];
    end
  end

endmodule
