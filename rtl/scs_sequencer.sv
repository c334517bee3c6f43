// ----------------------------------------------------------------------------
// scs_sequencer.sv  cell starts, pass schedule and results
// ----------------------------------------------------------------------------

module scs_sequencer
  import scs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        fifo_rd_en,
  input  logic        fifo_empty,
  input  logic [15:0] fifo_rd_data,
  input  logic        fifo_rd_frame,
  input  logic        fifo_rd_error,

  output logic        res_wr_en,
  output logic [15:0] res_wr_data,
  input  logic [3:0]  res_free,

  input  logic [7:0]  cfg_group_l5,
  input  logic [7:0]  cfg_group_overlay,
  input  logic [5:0]  cfg_dwell,
  input  logic [15:0] cfg_threshold,
  input  logic        apply_pending,
  output logic        apply_take,
  input  logic [7:0]  restart_request,

  input  logic        rec_req,
  input  logic [8:0]  rec_addr,
  output logic        rec_done,
  output logic [31:0] rec_data,

  output logic [7:0]  restart_pending,
  output logic        pipeline_busy,

  output logic        record_rd_en,
  output logic        record_wr_en,
  output logic [8:0]  record_addr,
  input  logic [31:0] record_rdata,
  output logic        record_update_en,
  output logic        record_update_restart,
  output logic        record_close_select,
  output logic [4:0]  record_close_phase,
  output logic [15:0] record_close_metric,
  output logic [5:0]  record_close_windows,

  output logic        history_rd_en,
  output logic [4:0]  history_wr_en,
  output logic [3:0]  history_lane,
  output logic [8:0]  history_addr,
  output logic [15:0] history_wdata,
  output logic        row_load,

  output logic        issue_valid,
  output logic [2:0]  issue_pass,
  output logic        issue_l5,
  output logic        issue_overlay,
  output logic [15:0] last_subsum,
  output logic [2:0]  stage_load,

  output logic [19:0] acc_lane_load,
  output logic        acc_lane_l5,
  output logic [4:0]  acc_rd_en,
  output logic [4:0]  acc_wr_en,
  output logic [44:0] acc_addr,
  output logic [4:0]  acc_add_en,
  output logic [4:0]  acc_add_clear,
  output logic [4:0]  acc_best_en,
  input  logic [79:0] acc_best_value,
  input  logic [9:0]  acc_best_lane
);

  localparam int H = HYPOTHESES;

  // ==========================================================================
  // Schedule constants
  // ==========================================================================

  // Pass p of a closing cell started at t is issued at t + 4 + p and its
  // token reaches stage k at t + 5 + p + k. Stage 8 of the last pass is the
  // result time t + 12 + P. Where that time would meet the start, or the
  // record write three cycles after the start, of a following cell of the
  // same mode started P cycles later, the result waits one more cycle, so
  // back-to-back closing cells never lose a start slot (not possible at P = 2).
  function automatic int delay_for(input int passes);
    int depth;
    depth = 12 + passes;
    if (passes > 2 && (depth % passes == 0 || depth % passes == 3 % passes)) begin
      return 1;
    end
    return 0;
  endfunction

  localparam int EXTRA_L1   = delay_for(PASSES_L1);
  localparam int EXTRA_L5   = delay_for(PASSES_L5);
  localparam int RESULT_L1  = 12 + PASSES_L1 + EXTRA_L1;
  localparam int RESULT_L5  = 12 + PASSES_L5 + EXTRA_L5;
  localparam int DUE_SLOTS  = (RESULT_L1 > RESULT_L5 ? RESULT_L1 : RESULT_L5) - 2;
  localparam int TOKENS     = 10;

  function automatic logic [2:0] last_pass(input logic l5);
    return l5 ? 3'(PASSES_L5 - 1) : 3'(PASSES_L1 - 1);
  endfunction

  function automatic logic [2:0] phase_pass(input int phase, input logic l5);
    return l5 ? 3'(phase / H) : 3'(phase / (H / 2));
  endfunction

  function automatic logic extra_delay(input logic l5);
    return l5 ? 1'(EXTRA_L5) : 1'(EXTRA_L1);
  endfunction

  typedef struct packed {
    logic       valid;
    logic       last;
    logic       l5;
    logic [2:0] pass;
    logic [8:0] address;
    logic [5:0] windows;
    logic [7:0] stamp;
  } pass_token_t;

  typedef struct packed {
    logic [15:0] value;
    logic [4:0]  phase;
  } best_t;

  // The higher phase wins only with a strictly larger sum
  function automatic best_t pick(input best_t low, input best_t high);
    return high.value > low.value ? high : low;
  endfunction

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // ==========================================================================
  // Classification of the started word
  // ==========================================================================

  // A start at t reads the record of the expected cell at once. The FIFO word
  // is read at t + 1, and word, flags and record are all valid at t + 2.
  logic [9:0]  cell_index;
  logic        held_frame_start;
  logic [7:0]  frame_restart;
  logic        start_d1;
  logic        start_d2;
  logic        start_replay_d1;
  logic        start_expect_d1;
  logic        start_expect_d2;
  logic [8:0]  start_cell_d1;
  logic [8:0]  start_cell_d2;

  logic        classify;
  logic        frame_start;
  logic        frame_short;
  logic        word_discard;
  logic        cell_in;
  logic [2:0]  cell_group;
  logic [7:0]  frame_restart_new;
  logic        cell_restart;
  logic [4:0]  cell_slot;
  logic [5:0]  cell_windows;
  logic        cell_close;
  logic        cell_advance;
  logic        frame_complete;
  logic [9:0]  cell_index_next;

  assign classify     = start_d2;
  assign frame_start  = classify && fifo_rd_frame && start_expect_d2;
  assign frame_short  = classify && fifo_rd_frame && !start_expect_d2;
  assign word_discard = classify && !fifo_rd_frame && start_expect_d2;
  assign cell_in      = classify && !frame_short && !word_discard;

  assign cell_group        = start_cell_d2[8:6];
  assign frame_restart_new = restart_pending | restart_request | {8{fifo_rd_error}};
  assign cell_restart      = cell_in && (frame_start ? frame_restart_new[cell_group] : frame_restart[cell_group]);
  assign cell_slot         = record_rdata[4:0];
  assign cell_windows      = record_rdata[10:5];
  assign cell_close        = cell_in && !cell_restart && cell_slot >= 5'd19;
  assign cell_advance      = cell_in && !cell_restart && cell_slot < 5'd19;
  assign frame_complete    = cell_in && !frame_start && cell_index == 10'd511;

  assign apply_take = frame_start && apply_pending;

  always_comb begin
    cell_index_next = cell_index;
    if (frame_start) begin
      cell_index_next = 10'd1;
    end else if (frame_short) begin
      cell_index_next = 10'd512;
    end else if (cell_in) begin
      cell_index_next = cell_index + 10'd1;
    end
  end

  // ==========================================================================
  // Frame and restart state
  // ==========================================================================

  logic [7:0] pending_next;

  always_comb begin
    pending_next = restart_pending;
    if (frame_short) begin
      pending_next = 8'hFF;
    end
    if (frame_start) begin
      pending_next = frame_restart_new;
    end
    if (frame_complete) begin
      pending_next = pending_next & ~frame_restart;
    end
    pending_next = pending_next | restart_request;
  end

  logic start;
  logic start_replay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_index       <= 10'd512;
      held_frame_start <= 1'b0;
      restart_pending  <= 8'hFF;
      frame_restart    <= 8'h00;
    end else begin
      cell_index      <= cell_index_next;
      restart_pending <= pending_next;

      if (frame_short) begin
        held_frame_start <= 1'b1;
      end else if (start && start_replay) begin
        held_frame_start <= 1'b0;
      end

      if (frame_start) begin
        frame_restart <= frame_restart_new;
      end
    end
  end

  // ==========================================================================
  // Start decision
  // ==========================================================================

  // A start that expects a frame start (index 512, or a frame start held
  // back after a short frame) waits until no closing cell is in flight, so
  // that APPLY and the restart set change only between closing cells.
  logic                 spi_read;
  logic                 pace_block;
  logic                 credit_free;
  logic                 drained;
  logic                 expect_frame;
  logic [3:0]           credits_used;
  logic [4:0]           closing_count;
  logic [DUE_SLOTS-1:0] write_due;
  logic [8:0]           start_cell;

  assign expect_frame = cell_index_next == 10'd512;
  assign drained      = closing_count == 5'd0 && !start_d1 && !start_d2;
  assign credit_free  = credits_used < res_free;
  assign start_replay = held_frame_start;
  assign start_cell   = expect_frame ? 9'd0 : cell_index_next[8:0];

  assign start = running
              && (held_frame_start || !fifo_empty)
              && !start_d1
              && !pace_block
              && credit_free
              && !write_due[0]
              && !write_due[3]
              && !spi_read
              && (!expect_frame || drained);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_d1        <= 1'b0;
      start_d2        <= 1'b0;
      start_replay_d1 <= 1'b0;
      start_expect_d1 <= 1'b0;
      start_expect_d2 <= 1'b0;
      start_cell_d1   <= 9'd0;
      start_cell_d2   <= 9'd0;
    end else begin
      start_d1        <= start;
      start_d2        <= start_d1;
      start_replay_d1 <= start && start_replay;
      start_expect_d1 <= expect_frame;
      start_expect_d2 <= start_expect_d1;
      start_cell_d1   <= start_cell;
      start_cell_d2   <= start_cell_d1;
    end
  end

  assign fifo_rd_en = start_d1 && !start_replay_d1;

  // ==========================================================================
  // Result credits
  // ==========================================================================

  // res_free falls in the cycle after a result write, together with the
  // credit that the write returns here.
  logic credit_return;

  assign credit_return = classify && !cell_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= 4'd0;
    end else begin
      credits_used <= credits_used + {3'd0, start} - {3'd0, credit_return} - {3'd0, res_wr_en};
    end
  end

  // ==========================================================================
  // Pacing
  // ==========================================================================

  // After a closing cell the next start waits P cycles. In the cycle that
  // finds a close the mode is taken from the active configuration, except
  // when an APPLY is taken in that cycle, where the cell may still change
  // mode and the start is held back in any case.
  logic       closing_fresh;
  logic [2:0] closing_group;
  logic       closing_l5;
  logic [2:0] issue_remaining;

  assign closing_l5      = cfg_group_l5[closing_group];
  assign issue_remaining = last_pass(issue_l5) - issue_pass;

  always_comb begin
    pace_block = 1'b0;
    if (cell_close && (apply_take || (cfg_group_l5[cell_group] ? PASSES_L5 : PASSES_L1) > 2)) begin
      pace_block = 1'b1;
    end
    if (closing_fresh && (closing_l5 ? PASSES_L5 : PASSES_L1) > 3) begin
      pace_block = 1'b1;
    end
    if (issue_valid && issue_remaining >= 3'd4) begin
      pace_block = 1'b1;
    end
  end

  // ==========================================================================
  // Record port
  // ==========================================================================

  // Every start reserves the write three cycles later. A cell that closes,
  // or a word that is dropped, gives that slot back when it is classified,
  // and a closing cell reserves its result time instead.
  logic        rec_served;
  logic        spi_d1;
  logic        spi_d2;
  logic        update_write;
  logic [8:0]  update_cell;
  logic        close_write;
  logic [8:0]  close_cell;
  logic [8:0]  closing_cell;

  logic [DUE_SLOTS-1:0] due_next;

  assign spi_read = running && rec_req && !rec_served && !write_due[0];

  always_comb begin
    due_next = write_due >> 1;
    if (classify && !(cell_restart || cell_advance)) begin
      due_next[0] = 1'b0;
    end
    if (start) begin
      due_next[2] = 1'b1;
    end
    if (closing_fresh) begin
      if (closing_l5) begin
        due_next[RESULT_L5-4] = 1'b1;
      end else begin
        due_next[RESULT_L1-4] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due    <= '0;
      rec_served   <= 1'b0;
      spi_d1       <= 1'b0;
      spi_d2       <= 1'b0;
      update_write <= 1'b0;
      update_cell  <= 9'd0;
    end else begin
      write_due    <= due_next;
      rec_served   <= rec_req && (rec_served || spi_read);
      spi_d1       <= spi_read;
      spi_d2       <= spi_d1;
      update_write <= cell_restart || cell_advance;
      update_cell  <= start_cell_d2;
    end
  end

  assign record_rd_en = start || spi_read;
  assign record_wr_en = update_write || close_write;

  always_comb begin
    if (start) begin
      record_addr = start_cell;
    end else if (spi_read) begin
      record_addr = rec_addr;
    end else if (close_write) begin
      record_addr = close_cell;
    end else begin
      record_addr = update_cell;
    end
  end

  assign record_update_en      = cell_restart || cell_advance;
  assign record_update_restart = cell_restart;
  assign record_close_select   = close_write;

  assign rec_done = spi_d2;
  assign rec_data = record_rdata;

  // ==========================================================================
  // History
  // ==========================================================================

  // A restart writes the subsum into slot 0, a cell that does not close into
  // its slot, and a closing cell reads the whole row.
  logic [4:0] write_slot;

  assign write_slot = cell_restart ? 5'd0 : cell_slot;

  always_comb begin
    history_wr_en = 5'd0;
    history_lane  = 4'd0;
    if (cell_restart || cell_advance) begin
      history_wr_en[write_slot[4:2]] = 1'b1;
      history_lane[write_slot[1:0]]  = 1'b1;
    end
  end

  assign history_rd_en = cell_close;
  assign history_addr  = start_cell_d2;
  assign history_wdata = fifo_rd_data;

  // ==========================================================================
  // Closing cell and pass issue
  // ==========================================================================

  logic [5:0]  closing_windows;
  logic [15:0] closing_subsum;
  logic [7:0]  closing_stamp;
  logic [7:0]  read_stamp;
  logic [7:0]  cycle_count;
  logic        issue_last;
  logic [8:0]  issue_cell;
  logic [5:0]  issue_windows;
  logic [7:0]  issue_stamp;

  assign issue_last = issue_pass == last_pass(issue_l5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_fresh   <= 1'b0;
      closing_group   <= 3'd0;
      closing_cell    <= 9'd0;
      closing_windows <= 6'd0;
      closing_subsum  <= 16'd0;
      closing_stamp   <= 8'd0;
    end else begin
      closing_fresh <= cell_close;
      if (cell_close) begin
        closing_group   <= cell_group;
        closing_cell    <= start_cell_d2;
        closing_windows <= cell_windows;
        closing_subsum  <= fifo_rd_data;
        closing_stamp   <= read_stamp;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_pass    <= 3'd0;
      issue_l5      <= 1'b0;
      issue_overlay <= 1'b0;
      issue_cell    <= 9'd0;
      issue_windows <= 6'd0;
      issue_stamp   <= 8'd0;
    end else if (closing_fresh) begin
      issue_valid   <= 1'b1;
      issue_pass    <= 3'd0;
      issue_l5      <= closing_l5;
      issue_overlay <= cfg_group_overlay[closing_group];
      issue_cell    <= closing_cell;
      issue_windows <= closing_windows;
      issue_stamp   <= closing_stamp;
    end else if (issue_valid && !issue_last) begin
      issue_pass <= issue_pass + 3'd1;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  assign row_load    = issue_valid && issue_pass == 3'd0;
  assign last_subsum = closing_subsum;

  // ==========================================================================
  // Pass tokens
  // ==========================================================================

  pass_token_t [TOKENS-1:0] token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TOKENS; k++) begin
        token[k] <= '0;
      end
    end else begin
      token[0].valid   <= issue_valid;
      token[0].last    <= issue_last;
      token[0].l5      <= issue_l5;
      token[0].pass    <= issue_pass;
      token[0].address <= issue_cell;
      token[0].windows <= issue_windows;
      token[0].stamp   <= issue_stamp;
      for (int k = 1; k < TOKENS; k++) begin
        token[k] <= token[k-1];
      end
    end
  end

  assign stage_load = {token[2].valid, token[1].valid, token[0].valid};

  // ==========================================================================
  // Accumulator channels
  // ==========================================================================

  // Channel j is served by the last pass that carries one of its phases.
  // Stage 3 loads the lanes, stage 4 adds and stage 5 writes. The read is
  // made at stage 2, or at stage 1 when the previous cell of the channel
  // writes in that cycle. The early data waits in the capture register at
  // the macro pins, which changes only after a read, and no other read of
  // the channel falls in between because the cells of one channel are at
  // least two cycles apart.
  logic [4:0] channel_op [6];
  logic [4:0] read_early;
  logic [4:0] read_normal;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 5; j++) begin
        channel_op[k][j] = token[k].valid && token[k].pass == phase_pass(4 * j + 3, token[k].l5);
      end
    end

    for (int j = 0; j < 5; j++) begin
      read_early[j]  = channel_op[1][j] && token[1].windows != 6'd0 && channel_op[4][j];
      read_normal[j] = channel_op[2][j] && token[2].windows != 6'd0 && !channel_op[5][j];

      acc_rd_en[j]     = read_early[j] || read_normal[j];
      acc_wr_en[j]     = channel_op[5][j];
      acc_add_en[j]    = channel_op[4][j];
      acc_add_clear[j] = token[4].windows == 6'd0;
      acc_best_en[j]   = channel_op[5][j];

      if (channel_op[5][j]) begin
        acc_addr[9*j +: 9] = token[5].address;
      end else if (read_early[j]) begin
        acc_addr[9*j +: 9] = token[1].address;
      end else begin
        acc_addr[9*j +: 9] = token[2].address;
      end
    end

    for (int f = 0; f < PHASES; f++) begin
      acc_lane_load[f] = token[3].valid && token[3].pass == phase_pass(f, token[3].l5);
    end
  end

  assign acc_lane_l5 = token[3].l5;

  // ==========================================================================
  // Merge of the channel results
  // ==========================================================================

  // The channel registers hold the bests of one cell from their own stage 6
  // until the next cell of that channel, which comes after the last pass of
  // this one. They are taken together at stage 6 of the last pass.
  best_t [4:0] channel_best;
  best_t      merge_low;
  best_t      merge_mid;
  best_t      merge_high;
  logic [2:0] merge_detect;
  logic       merge_clk;

  for (genvar j = 0; j < 5; j++) begin : g_channel_best
    assign channel_best[j] = {acc_best_value[16*j +: 16], 5'(4 * j) + {3'd0, acc_best_lane[2*j +: 2]}};
  end

  scs_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (token[6].valid && token[6].last),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // The merge registers hold only the phase bits that vary: the first pair
  // of channels has phases 0 to 7, the second 8 to 15 and channel 4 has 16
  // to 19. The constant bits are put back below.
  best_t       low_pick;
  best_t       mid_pick;
  logic [15:0] merge_low_value;
  logic [15:0] merge_mid_value;
  logic [15:0] merge_high_value;
  logic [2:0]  merge_low_phase;
  logic [2:0]  merge_mid_phase;
  logic [1:0]  merge_high_phase;

  assign low_pick = pick(channel_best[0], channel_best[1]);
  assign mid_pick = pick(channel_best[2], channel_best[3]);

  always_ff @(posedge merge_clk) begin
    merge_low_value  <= low_pick.value;
    merge_low_phase  <= low_pick.phase[2:0];
    merge_mid_value  <= mid_pick.value;
    merge_mid_phase  <= mid_pick.phase[2:0];
    merge_high_value <= channel_best[4].value;
    merge_high_phase <= channel_best[4].phase[1:0];
    merge_detect[0] <= channel_best[0].value >= cfg_threshold || channel_best[1].value >= cfg_threshold;
    merge_detect[1] <= channel_best[2].value >= cfg_threshold || channel_best[3].value >= cfg_threshold;
    merge_detect[2] <= channel_best[4].value >= cfg_threshold;
  end

  assign merge_low  = {merge_low_value, 2'b00, merge_low_phase};
  assign merge_mid  = {merge_mid_value, 2'b01, merge_mid_phase};
  assign merge_high = {merge_high_value, 3'b100, merge_high_phase};

  // ==========================================================================
  // Result and closing record
  // ==========================================================================

  best_t       final_best;
  logic        final_done;
  logic        final_load;
  logic [15:0] result_word;
  logic        result_clk;

  assign final_best = pick(pick(merge_low, merge_mid), merge_high);
  assign final_done = token[7].windows == cfg_dwell;
  assign final_load = token[7].valid && token[7].last;

  scs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (final_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word          <= {final_done, |merge_detect, final_best.phase, token[7].address};
    record_close_metric  <= final_best.value;
    record_close_windows <= final_done ? 6'd0 : token[7].windows + 6'd1;
  end

  always_comb begin
    close_write = 1'b0;
    close_cell  = token[8].address;
    if (token[8].valid && token[8].last && !extra_delay(token[8].l5)) begin
      close_write = 1'b1;
    end
    if (token[9].valid && token[9].last && extra_delay(token[9].l5)) begin
      close_write = 1'b1;
      close_cell  = token[9].address;
    end
  end

  // The closing record takes its phase from the result word, which already
  // holds it, rather than from a second register of the same value
  assign record_close_phase = result_word[13:9];

  assign res_wr_en   = close_write;
  assign res_wr_data = result_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_count <= 5'd0;
    end else begin
      closing_count <= closing_count + {4'd0, cell_close} - {4'd0, close_write};
    end
  end

  // A closing cell is in flight after this edge
  assign pipeline_busy = closing_count + {4'd0, cell_close} - {4'd0, close_write} != 5'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The stamps feed nothing but the latency check.
  logic [7:0] close_stamp;

  assign close_stamp = token[8].valid && token[8].last && !extra_delay(token[8].l5) ? token[8].stamp : token[9].stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 8'd0;
      read_stamp  <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (fifo_rd_en) begin
        read_stamp <= cycle_count;
      end
    end
  end

  // Cell whose accumulator data sits in each channel capture register
  logic [8:0] read_cell_d1 [5];
  logic [4:0] read_d1;
  logic [8:0] data_cell [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 5'd0;
      for (int j = 0; j < 5; j++) begin
        read_cell_d1[j] <= 9'd0;
        data_cell[j]    <= 9'd0;
      end
    end else begin
      read_d1 <= acc_rd_en;
      for (int j = 0; j < 5; j++) begin
        read_cell_d1[j] <= acc_addr[9*j +: 9];
        if (read_d1[j]) begin
          data_cell[j] <= read_cell_d1[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      // record port: one request per cycle, writes exactly where reserved
      assert (32'(start) + 32'(spi_read) + 32'(update_write) + 32'(close_write) <= 1);
      assert (record_wr_en == write_due[0]);
      if (start) begin
        assert (!write_due[3]);
      end
      if (closing_fresh) begin
        assert (!write_due[(closing_l5 ? RESULT_L5 : RESULT_L1) - 3]);
        assert (!(issue_valid && !issue_last));
      end

      // accumulator ports and data
      for (int j = 0; j < 5; j++) begin
        assert (!(acc_rd_en[j] && acc_wr_en[j]));
        if (acc_add_en[j] && !acc_add_clear[j]) begin
          assert (data_cell[j] == token[4].address);
        end
      end

      // history port
      assert (!(history_rd_en && history_wr_en != 5'd0));

      // queues and credits
      assert (!(fifo_rd_en && fifo_empty));
      assert (credits_used <= 4'd8);
      assert (!(res_wr_en && res_free == 4'd0));
      assert (!(apply_take && closing_count != 5'd0));

      // latency from the FIFO read of a closing subsum to its result write
      if (close_write) begin
        assert (cycle_count - close_stamp <= 8'(LATENCY_BOUND));
      end
    end
  end

endmodule
