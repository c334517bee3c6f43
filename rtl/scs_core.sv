// ----------------------------------------------------------------------------
// scs_core.sv  synchronizer core without pads
// ----------------------------------------------------------------------------

module scs_core
  import scs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       lnk_clk,
  input  logic [7:0] lnk_d,
  input  logic       lnk_valid,
  input  logic       lnk_frame,

  output logic       res_clk,
  output logic       res_valid,
  output logic [7:0] res_d,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  input  logic       scan_en,
  input  logic       test_mode,
  output logic       irq
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic link_clk;
  logic serial_clk;

  scs_clock_mux u_link_clock_mux (
    .clk0    (lnk_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (link_clk)
  );

  scs_clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (serial_clk)
  );

  assign res_clk = link_clk;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic ctrl_core_reset;
  logic ctrl_link_reset;
  logic ctrl_queue_reset;
  logic bist_active;
  logic pipeline_busy;
  logic queue_pending;
  logic port_recent;
  logic shift_rst_n;
  logic core_por_rst_n;
  logic core_rst_n;
  logic core_queue_rst_n;
  logic core_clear;
  logic drop;
  logic link_por_rst_n;
  logic link_rst_n;
  logic link_queue_rst_n;
  logic link_hold;
  logic link_clear;

  assign shift_rst_n = rst_n & (test_mode | !spi_cs_n);

  scs_queue_reset u_queue_reset (
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .ctrl_core_reset  (ctrl_core_reset),
    .ctrl_link_reset  (ctrl_link_reset),
    .ctrl_queue_reset (ctrl_queue_reset),
    .clk              (clk),
    .bist_active      (bist_active),
    .closing_busy     (pipeline_busy),
    .core_por_rst_n   (core_por_rst_n),
    .core_rst_n       (core_rst_n),
    .core_queue_rst_n (core_queue_rst_n),
    .core_clear       (core_clear),
    .drop             (drop),
    .link_clk         (link_clk),
    .queue_pending    (queue_pending),
    .port_recent      (port_recent),
    .link_por_rst_n   (link_por_rst_n),
    .link_rst_n       (link_rst_n),
    .link_queue_rst_n (link_queue_rst_n),
    .link_hold        (link_hold),
    .link_clear       (link_clear)
  );

  // ==========================================================================
  // Link and subsum FIFO
  // ==========================================================================

  logic        push;
  logic [15:0] push_data;
  logic        push_frame;
  logic        push_error;
  logic        fifo_full;
  logic        frame_full;
  logic        short_toggle;
  logic        long_toggle;
  logic        overflow_toggle;

  scs_link_rx u_link_rx (
    .lnk_clk         (link_clk),
    .por_rst_n       (link_por_rst_n),
    .link_rst_n      (link_rst_n),
    .queue_rst_n     (link_queue_rst_n),
    .lnk_d           (lnk_d),
    .lnk_valid       (lnk_valid),
    .lnk_frame       (lnk_frame),
    .push            (push),
    .push_data       (push_data),
    .push_frame      (push_frame),
    .push_error      (push_error),
    .fifo_full       (fifo_full),
    .frame_full      (frame_full),
    .short_toggle    (short_toggle),
    .long_toggle     (long_toggle),
    .overflow_toggle (overflow_toggle)
  );

  logic        fifo_rd_en;
  logic        fifo_empty;
  logic [15:0] fifo_rd_data;
  logic        fifo_rd_frame;
  logic        fifo_rd_error;

  logic        bist_en;
  logic [3:0]  bist_group;
  logic        bist_rd;
  logic        bist_wr;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_background;
  logic        bist_invert;
  logic        bist_clear;
  logic [11:0] bist_fail;

  scs_subsum_fifo u_subsum_fifo (
    .wr_clk          (link_clk),
    .wr_por_rst_n    (link_por_rst_n),
    .wr_clear        (link_clear),
    .push            (push),
    .push_data       (push_data),
    .push_frame      (push_frame),
    .push_error      (push_error),
    .fifo_full       (fifo_full),
    .frame_full      (frame_full),
    .rd_clk          (clk),
    .rd_por_rst_n    (core_por_rst_n),
    .rd_rst_n        (core_queue_rst_n),
    .rd_clear        (core_clear),
    .fifo_rd_en      (fifo_rd_en),
    .fifo_empty      (fifo_empty),
    .fifo_rd_data    (fifo_rd_data),
    .fifo_rd_frame   (fifo_rd_frame),
    .fifo_rd_error   (fifo_rd_error),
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

  // ==========================================================================
  // Cell pipeline
  // ==========================================================================

  logic        res_wr_en;
  logic [15:0] res_wr_data;
  logic [3:0]  res_free;
  logic [7:0]  cfg_group_l5;
  logic [7:0]  cfg_group_overlay;
  logic [5:0]  cfg_dwell;
  logic [15:0] cfg_threshold;
  logic [19:0] cfg_overlay0;
  logic [19:0] cfg_overlay1;
  logic        apply_pending;
  logic        apply_take;
  logic [7:0]  restart_request;
  logic        rec_req;
  logic [8:0]  rec_addr;
  logic        rec_done;
  logic [31:0] rec_data;
  logic [7:0]  restart_pending;

  logic        record_rd_en;
  logic        record_wr_en;
  logic [8:0]  record_addr;
  logic [31:0] record_rdata;
  logic        record_update_en;
  logic        record_update_restart;
  logic        record_close_select;
  logic [4:0]  record_close_phase;
  logic [15:0] record_close_metric;
  logic [5:0]  record_close_windows;

  logic         history_rd_en;
  logic [4:0]   history_wr_en;
  logic [3:0]   history_lane;
  logic [8:0]   history_addr;
  logic [15:0]  history_wdata;
  logic         row_load;
  logic [303:0] row;

  logic        issue_valid;
  logic [2:0]  issue_pass;
  logic        issue_l5;
  logic        issue_overlay;
  logic [15:0] last_subsum;
  logic [2:0]  stage_load;

  logic [19:0] acc_lane_load;
  logic        acc_lane_l5;
  logic [4:0]  acc_rd_en;
  logic [4:0]  acc_wr_en;
  logic [44:0] acc_addr;
  logic [4:0]  acc_add_en;
  logic [4:0]  acc_add_clear;
  logic [4:0]  acc_best_en;
  logic [79:0] acc_best_value;
  logic [9:0]  acc_best_lane;

  scs_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_queue_rst_n),
    .scan_en               (scan_en),
    .fifo_rd_en            (fifo_rd_en),
    .fifo_empty            (fifo_empty),
    .fifo_rd_data          (fifo_rd_data),
    .fifo_rd_frame         (fifo_rd_frame),
    .fifo_rd_error         (fifo_rd_error),
    .res_wr_en             (res_wr_en),
    .res_wr_data           (res_wr_data),
    .res_free              (res_free),
    .cfg_group_l5          (cfg_group_l5),
    .cfg_group_overlay     (cfg_group_overlay),
    .cfg_dwell             (cfg_dwell),
    .cfg_threshold         (cfg_threshold),
    .apply_pending         (apply_pending),
    .apply_take            (apply_take),
    .restart_request       (restart_request),
    .rec_req               (rec_req),
    .rec_addr              (rec_addr),
    .rec_done              (rec_done),
    .rec_data              (rec_data),
    .restart_pending       (restart_pending),
    .pipeline_busy         (pipeline_busy),
    .record_rd_en          (record_rd_en),
    .record_wr_en          (record_wr_en),
    .record_addr           (record_addr),
    .record_rdata          (record_rdata),
    .record_update_en      (record_update_en),
    .record_update_restart (record_update_restart),
    .record_close_select   (record_close_select),
    .record_close_phase    (record_close_phase),
    .record_close_metric   (record_close_metric),
    .record_close_windows  (record_close_windows),
    .history_rd_en         (history_rd_en),
    .history_wr_en         (history_wr_en),
    .history_lane          (history_lane),
    .history_addr          (history_addr),
    .history_wdata         (history_wdata),
    .row_load              (row_load),
    .issue_valid           (issue_valid),
    .issue_pass            (issue_pass),
    .issue_l5              (issue_l5),
    .issue_overlay         (issue_overlay),
    .last_subsum           (last_subsum),
    .stage_load            (stage_load),
    .acc_lane_load         (acc_lane_load),
    .acc_lane_l5           (acc_lane_l5),
    .acc_rd_en             (acc_rd_en),
    .acc_wr_en             (acc_wr_en),
    .acc_addr              (acc_addr),
    .acc_add_en            (acc_add_en),
    .acc_add_clear         (acc_add_clear),
    .acc_best_en           (acc_best_en),
    .acc_best_value        (acc_best_value),
    .acc_best_lane         (acc_best_lane)
  );

  scs_record u_record (
    .clk             (clk),
    .rst_n           (core_queue_rst_n),
    .rd_en           (record_rd_en),
    .wr_en           (record_wr_en),
    .addr            (record_addr),
    .rdata           (record_rdata),
    .update_en       (record_update_en),
    .update_restart  (record_update_restart),
    .close_select    (record_close_select),
    .close_phase     (record_close_phase),
    .close_metric    (record_close_metric),
    .close_windows   (record_close_windows),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[6])
  );

  scs_history u_history (
    .clk             (clk),
    .rst_n           (core_queue_rst_n),
    .scan_en         (scan_en),
    .rd_en           (history_rd_en),
    .wr_en           (history_wr_en),
    .lane            (history_lane),
    .addr            (history_addr),
    .wdata           (history_wdata),
    .row_load        (row_load),
    .row             (row),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[5:1])
  );

  logic [HYPOTHESES*20-1:0] signs;
  logic [HYPOTHESES*5-1:0]  sign_counts;
  logic [PHASES*10-1:0]     phase_l5;
  logic [PHASES*10-1:0]     phase_l1;

  scs_sign_gen u_sign_gen (
    .clk           (clk),
    .rst_n         (core_queue_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_pass    (issue_pass),
    .issue_l5      (issue_l5),
    .issue_overlay (issue_overlay),
    .cfg_overlay0  (cfg_overlay0),
    .cfg_overlay1  (cfg_overlay1),
    .signs         (signs),
    .sign_counts   (sign_counts)
  );

  scs_combiner u_combiner (
    .clk         (clk),
    .scan_en     (scan_en),
    .row_load    (row_load),
    .row_history (row),
    .last_subsum (last_subsum),
    .signs       (signs),
    .sign_counts (sign_counts),
    .stage_load  (stage_load),
    .phase_l5    (phase_l5),
    .phase_l1    (phase_l1)
  );

  scs_accumulator #(
    .CHANNEL (0)
  ) u_acc0 (
    .clk             (clk),
    .rst_n           (core_queue_rst_n),
    .scan_en         (scan_en),
    .lane_load       (acc_lane_load[3:0]),
    .lane_l5         (acc_lane_l5),
    .value_l5        (phase_l5[39:0]),
    .value_l1        (phase_l1[39:0]),
    .rd_en           (acc_rd_en[0]),
    .wr_en           (acc_wr_en[0]),
    .addr            (acc_addr[8:0]),
    .add_en          (acc_add_en[0]),
    .add_clear       (acc_add_clear[0]),
    .best_en         (acc_best_en[0]),
    .best_value      (acc_best_value[15:0]),
    .best_lane       (acc_best_lane[1:0]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[7])
  );

  scs_accumulator #(
    .CHANNEL (1)
  ) u_acc1 (
    .clk             (clk),
    .rst_n           (core_queue_rst_n),
    .scan_en         (scan_en),
    .lane_load       (acc_lane_load[7:4]),
    .lane_l5         (acc_lane_l5),
    .value_l5        (phase_l5[79:40]),
    .value_l1        (phase_l1[79:40]),
    .rd_en           (acc_rd_en[1]),
    .wr_en           (acc_wr_en[1]),
    .addr            (acc_addr[17:9]),
    .add_en          (acc_add_en[1]),
    .add_clear       (acc_add_clear[1]),
    .best_en         (acc_best_en[1]),
    .best_value      (acc_best_value[31:16]),
    .best_lane       (acc_best_lane[3:2]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[8])
  );

  scs_accumulator #(
    .CHANNEL (2)
  ) u_acc2 (
    .clk             (clk),
    .rst_n           (core_queue_rst_n),
    .scan_en         (scan_en),
    .lane_load       (acc_lane_load[11:8]),
    .lane_l5         (acc_lane_l5),
    .value_l5        (phase_l5[119:80]),
    .value_l1        (phase_l1[119:80]),
    .rd_en           (acc_rd_en[2]),
    .wr_en           (acc_wr_en[2]),
    .addr            (acc_addr[26:18]),
    .add_en          (acc_add_en[2]),
    .add_clear       (acc_add_clear[2]),
    .best_en         (acc_best_en[2]),
    .best_value      (acc_best_value[47:32]),
    .best_lane       (acc_best_lane[5:4]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[9])
  );

  scs_accumulator #(
    .CHANNEL (3)
  ) u_acc3 (
    .clk             (clk),
    .rst_n           (core_queue_rst_n),
    .scan_en         (scan_en),
    .lane_load       (acc_lane_load[15:12]),
    .lane_l5         (acc_lane_l5),
    .value_l5        (phase_l5[159:120]),
    .value_l1        (phase_l1[159:120]),
    .rd_en           (acc_rd_en[3]),
    .wr_en           (acc_wr_en[3]),
    .addr            (acc_addr[35:27]),
    .add_en          (acc_add_en[3]),
    .add_clear       (acc_add_clear[3]),
    .best_en         (acc_best_en[3]),
    .best_value      (acc_best_value[63:48]),
    .best_lane       (acc_best_lane[7:6]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[10])
  );

  scs_accumulator #(
    .CHANNEL (4)
  ) u_acc4 (
    .clk             (clk),
    .rst_n           (core_queue_rst_n),
    .scan_en         (scan_en),
    .lane_load       (acc_lane_load[19:16]),
    .lane_l5         (acc_lane_l5),
    .value_l5        (phase_l5[199:160]),
    .value_l1        (phase_l1[199:160]),
    .rd_en           (acc_rd_en[4]),
    .wr_en           (acc_wr_en[4]),
    .addr            (acc_addr[44:36]),
    .add_en          (acc_add_en[4]),
    .add_clear       (acc_add_clear[4]),
    .best_en         (acc_best_en[4]),
    .best_value      (acc_best_value[79:64]),
    .best_lane       (acc_best_lane[9:8]),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[11])
  );

  // ==========================================================================
  // Result port
  // ==========================================================================

  logic       port_res_valid;
  logic [7:0] port_res_d;

  scs_result_port u_result_port (
    .clk            (clk),
    .core_por_rst_n (core_por_rst_n),
    .core_clear     (core_clear),
    .res_wr_en      (res_wr_en),
    .res_wr_data    (res_wr_data),
    .res_free       (res_free),
    .lnk_clk        (link_clk),
    .link_por_rst_n (link_por_rst_n),
    .link_rst_n     (link_rst_n),
    .link_hold      (link_hold),
    .link_clear     (link_clear),
    .queue_pending  (queue_pending),
    .port_recent    (port_recent),
    .res_valid      (port_res_valid),
    .res_d          (port_res_d)
  );

  // ==========================================================================
  // SPI and configuration
  // ==========================================================================

  logic bist_start;
  logic bist_clear_request;
  logic bist_done;

  scs_spi u_spi (
    .spi_clk           (serial_clk),
    .spi_rst_n         (rst_n),
    .shift_rst_n       (shift_rst_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .ctrl_core_reset   (ctrl_core_reset),
    .ctrl_link_reset   (ctrl_link_reset),
    .ctrl_queue_reset  (ctrl_queue_reset),
    .clk               (clk),
    .por_rst_n         (core_por_rst_n),
    .core_rst_n        (core_rst_n),
    .queue_rst_n       (core_queue_rst_n),
    .scan_en           (scan_en),
    .cfg_group_l5      (cfg_group_l5),
    .cfg_group_overlay (cfg_group_overlay),
    .cfg_dwell         (cfg_dwell),
    .cfg_threshold     (cfg_threshold),
    .cfg_overlay0      (cfg_overlay0),
    .cfg_overlay1      (cfg_overlay1),
    .apply_pending     (apply_pending),
    .apply_take        (apply_take),
    .restart_request   (restart_request),
    .rec_req           (rec_req),
    .rec_addr          (rec_addr),
    .rec_done          (rec_done),
    .rec_data          (rec_data),
    .restart_pending   (restart_pending),
    .drop              (drop),
    .bist_start        (bist_start),
    .bist_clear        (bist_clear_request),
    .bist_busy         (bist_active),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .short_toggle      (short_toggle),
    .long_toggle       (long_toggle),
    .overflow_toggle   (overflow_toggle)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  scs_bist u_bist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .clear           (bist_clear_request),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .irq             (irq),
    .bist_en         (bist_en),
    .bist_group      (bist_group),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Placeholders for the chain ends until scan stitching reconnects them
  (* keep *) logic [7:0] scan_chain_out;

  assign scan_chain_out = 8'd0;

  // A link reset silences the pins as soon as it is written, ahead of its
  // synchronizer, and the output stage is cleared some edges later. The data
  // are masked by the masked valid, one gate behind it, so that res_valid
  // falls before res_d and no beat is taken with part of its data cleared.
  // The masks are kit cells, so that synthesis keeps that order and cannot
  // fold them into the test mux that the scan stitch replaces.
  logic       port_open;
  logic       port_valid;
  logic [7:0] port_data;

  assign port_open = !ctrl_link_reset;

  sg13g2_and2_1 u_valid_mask (
    .A (port_res_valid),
    .B (port_open),
    .X (port_valid)
  );

  for (genvar i = 0; i < 8; i++) begin : g_port_mask
    sg13g2_and2_1 u_cell (
      .A (port_res_d[i]),
      .B (port_valid),
      .X (port_data[i])
    );
  end

  assign res_d     = test_mode ? scan_chain_out : port_data;
  assign res_valid = !test_mode & port_valid;

endmodule
