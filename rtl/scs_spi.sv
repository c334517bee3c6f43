// ----------------------------------------------------------------------------
// scs_spi.sv  SPI slave, register map and configuration
// ----------------------------------------------------------------------------

module scs_spi (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        shift_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        ctrl_core_reset,
  output logic        ctrl_link_reset,
  output logic        ctrl_queue_reset,

  input  logic        clk,
  input  logic        por_rst_n,
  input  logic        core_rst_n,
  input  logic        queue_rst_n,
  input  logic        scan_en,

  output logic [7:0]  cfg_group_l5,
  output logic [7:0]  cfg_group_overlay,
  output logic [5:0]  cfg_dwell,
  output logic [15:0] cfg_threshold,
  output logic [19:0] cfg_overlay0,
  output logic [19:0] cfg_overlay1,
  output logic        apply_pending,
  input  logic        apply_take,
  output logic [7:0]  restart_request,

  output logic        rec_req,
  output logic [8:0]  rec_addr,
  input  logic        rec_done,
  input  logic [31:0] rec_data,

  input  logic [7:0]  restart_pending,
  input  logic        drop,

  output logic        bist_start,
  output logic        bist_clear,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,

  input  logic        short_toggle,
  input  logic        long_toggle,
  input  logic        overflow_toggle
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CTRL          = 7'h01;
  localparam logic [6:0] ADDR_APPLY         = 7'h02;
  localparam logic [6:0] ADDR_RESTART       = 7'h03;
  localparam logic [6:0] ADDR_GROUP_MODE    = 7'h04;
  localparam logic [6:0] ADDR_GROUP_OVERLAY = 7'h05;
  localparam logic [6:0] ADDR_DWELL         = 7'h06;
  localparam logic [6:0] ADDR_THRESHOLD     = 7'h07;
  localparam logic [6:0] ADDR_OVERLAY0_LO   = 7'h08;
  localparam logic [6:0] ADDR_OVERLAY0_HI   = 7'h09;
  localparam logic [6:0] ADDR_OVERLAY1_LO   = 7'h0A;
  localparam logic [6:0] ADDR_OVERLAY1_HI   = 7'h0B;
  localparam logic [6:0] ADDR_REC_ADDR      = 7'h0C;
  localparam logic [6:0] ADDR_BIST_CTRL     = 7'h10;
  localparam logic [6:0] ADDR_BIST_STATUS   = 7'h11;
  localparam logic [6:0] ADDR_BIST_FAIL     = 7'h12;
  localparam logic [6:0] ADDR_STATUS        = 7'h14;
  localparam logic [6:0] ADDR_REC_STATE     = 7'h15;
  localparam logic [6:0] ADDR_REC_METRIC    = 7'h16;
  localparam logic [6:0] ADDR_CNT_SHORT     = 7'h18;
  localparam logic [6:0] ADDR_CNT_LONG      = 7'h19;
  localparam logic [6:0] ADDR_CNT_OVERFLOW  = 7'h1A;
  localparam logic [6:0] ADDR_CNT_DROPPED   = 7'h1B;
  localparam logic [6:0] ADDR_CNT_CLEAR     = 7'h1C;

  localparam logic [15:0] CHIP_ID           = 16'h5C5A;

  // ==========================================================================
  // Shifter
  // ==========================================================================

  logic [5:0]  bit_count;
  logic [14:0] shift_in;
  logic        header_read;
  logic [6:0]  header_addr;
  logic        read_issued;
  logic [15:0] out_shift;
  logic        edge8;
  logic        edge16;
  logic        edge24;
  logic        is_read;
  logic [6:0]  addr_now;
  logic [15:0] write_data;
  logic        core_register;
  logic        command;
  logic        outstanding;
  logic        ack_sync;
  logic        req_toggle;
  logic        read_answered;
  logic [15:0] spi_read_value;
  logic [15:0] core_rdata;

  assign edge8      = bit_count == 6'd7;
  assign edge16     = bit_count == 6'd15;
  assign edge24     = bit_count == 6'd23;
  assign is_read    = shift_in[6];
  assign addr_now   = {shift_in[5:0], spi_mosi};
  assign write_data = {shift_in, spi_mosi};

  assign core_register = addr_now == ADDR_BIST_STATUS
                      || addr_now == ADDR_BIST_FAIL
                      || addr_now == ADDR_STATUS
                      || addr_now == ADDR_REC_STATE
                      || addr_now == ADDR_REC_METRIC
                      || addr_now == ADDR_CNT_SHORT
                      || addr_now == ADDR_CNT_LONG
                      || addr_now == ADDR_CNT_OVERFLOW
                      || addr_now == ADDR_CNT_DROPPED;

  assign command = header_addr == ADDR_APPLY
                || header_addr == ADDR_RESTART
                || header_addr == ADDR_BIST_CTRL
                || header_addr == ADDR_CNT_CLEAR;

  assign outstanding   = req_toggle != ack_sync;
  assign read_answered = read_issued && !outstanding;

  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count   <= 6'd0;
      shift_in    <= 15'd0;
      header_read <= 1'b0;
      header_addr <= 7'd0;
      read_issued <= 1'b0;
      out_shift   <= 16'd0;
    end else begin
      shift_in <= {shift_in[13:0], spi_mosi};

      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end

      if (edge8) begin
        header_read <= is_read;
        header_addr <= addr_now;
        read_issued <= is_read && core_register && !outstanding;
      end

      if (edge16 && header_read) begin
        out_shift <= read_answered ? core_rdata : spi_read_value;
      end else begin
        out_shift <= {out_shift[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = out_shift[15];

  // ==========================================================================
  // SPI-domain registers
  // ==========================================================================

  logic [7:0]  shadow_group_mode;
  logic [7:0]  shadow_group_overlay;
  logic [5:0]  shadow_dwell;
  logic [15:0] shadow_threshold;
  logic [19:0] shadow_overlay0;
  logic [19:0] shadow_overlay1;
  logic [8:0]  rec_addr_register;
  logic        write_spi;

  assign write_spi = edge24 && !header_read;

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      ctrl_core_reset      <= 1'b0;
      ctrl_link_reset      <= 1'b0;
      ctrl_queue_reset     <= 1'b0;
      shadow_group_mode    <= 8'h00;
      shadow_group_overlay <= 8'h00;
      shadow_dwell         <= 6'd0;
      shadow_threshold     <= 16'hFFFF;
      shadow_overlay0      <= 20'd0;
      shadow_overlay1      <= 20'd0;
      rec_addr_register    <= 9'd0;
    end else if (write_spi) begin
      case (header_addr)
        ADDR_CTRL: begin
          {ctrl_link_reset, ctrl_core_reset} <= write_data[1:0];
          ctrl_queue_reset                   <= |write_data[1:0];
        end
        ADDR_GROUP_MODE:    shadow_group_mode <= write_data[7:0];
        ADDR_GROUP_OVERLAY: shadow_group_overlay <= write_data[7:0];
        ADDR_DWELL:         shadow_dwell <= write_data[5:0];
        ADDR_THRESHOLD:     shadow_threshold <= write_data;
        ADDR_OVERLAY0_LO:   shadow_overlay0[15:0] <= write_data;
        ADDR_OVERLAY0_HI:   shadow_overlay0[19:16] <= write_data[3:0];
        ADDR_OVERLAY1_LO:   shadow_overlay1[15:0] <= write_data;
        ADDR_OVERLAY1_HI:   shadow_overlay1[19:16] <= write_data[3:0];
        ADDR_REC_ADDR:      rec_addr_register <= write_data[8:0];
        default:            ;
      endcase
    end
  end

  always_comb begin
    case (header_addr)
      ADDR_ID:            spi_read_value = CHIP_ID;
      ADDR_CTRL:          spi_read_value = {14'd0, ctrl_link_reset, ctrl_core_reset};
      ADDR_GROUP_MODE:    spi_read_value = {8'd0, shadow_group_mode};
      ADDR_GROUP_OVERLAY: spi_read_value = {8'd0, shadow_group_overlay};
      ADDR_DWELL:         spi_read_value = {10'd0, shadow_dwell};
      ADDR_THRESHOLD:     spi_read_value = shadow_threshold;
      ADDR_OVERLAY0_LO:   spi_read_value = shadow_overlay0[15:0];
      ADDR_OVERLAY0_HI:   spi_read_value = {12'd0, shadow_overlay0[19:16]};
      ADDR_OVERLAY1_LO:   spi_read_value = shadow_overlay1[15:0];
      ADDR_OVERLAY1_HI:   spi_read_value = {12'd0, shadow_overlay1[19:16]};
      ADDR_REC_ADDR:      spi_read_value = {7'd0, rec_addr_register};
      default:            spi_read_value = 16'd0;
    endcase
  end

  // ==========================================================================
  // Request to the core
  // ==========================================================================

  // One request is open at a time. A request made while the last one is
  // unacknowledged is dropped and reported through the busy toggle.
  logic        req_read;
  logic [6:0]  req_addr;
  logic [8:0]  req_data;
  logic        busy_toggle;
  logic        read_request;
  logic        command_request;

  assign read_request    = edge8 && is_read && core_register;
  assign command_request = edge24 && !header_read && command;

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      req_toggle  <= 1'b0;
      req_read    <= 1'b0;
      req_addr    <= 7'd0;
      req_data    <= 9'd0;
      busy_toggle <= 1'b0;
    end else if ((read_request || command_request) && outstanding) begin
      busy_toggle <= !busy_toggle;
    end else if (read_request) begin
      req_toggle <= !req_toggle;
      req_read   <= 1'b1;
      req_addr   <= addr_now;
      req_data   <= rec_addr_register;
    end else if (command_request) begin
      req_toggle <= !req_toggle;
      req_read   <= 1'b0;
      req_addr   <= header_addr;
      req_data   <= write_data[8:0];
    end
  end

  logic ack;

  scs_sync u_ack_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // ==========================================================================
  // Command handler
  // ==========================================================================

  // The handshake flops are reset by rst_n alone. After a core reset the
  // handler thus never replays the last request, and requests made during the
  // reset are acknowledged with zero data and not executed.
  logic        req_sync;
  logic        req_seen;
  logic        new_request;
  logic        rec_wait;
  logic        core_running;
  logic        pipeline_running;
  logic        execute;
  logic        apply_load;
  logic        counters_clear;
  logic [15:0] core_read_value;
  logic [15:0] rec_metric;
  logic        busy_error;
  logic [15:0] count_short;
  logic [15:0] count_long;
  logic [15:0] count_overflow;
  logic [15:0] count_dropped;

  scs_sync u_req_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign new_request = req_sync != req_seen && !rec_wait;
  assign execute     = new_request && core_running && !req_read;

  always_comb begin
    case (req_addr)
      ADDR_BIST_STATUS:  core_read_value = {13'd0, |bist_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL:    core_read_value = {4'd0, bist_fail};
      ADDR_STATUS:       core_read_value = {restart_pending, 6'd0, busy_error, apply_pending};
      ADDR_REC_METRIC:   core_read_value = rec_metric;
      ADDR_CNT_SHORT:    core_read_value = count_short;
      ADDR_CNT_LONG:     core_read_value = count_long;
      ADDR_CNT_OVERFLOW: core_read_value = count_overflow;
      ADDR_CNT_DROPPED:  core_read_value = count_dropped;
      default:           core_read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      pipeline_running <= 1'b0;
    end else begin
      pipeline_running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      req_seen   <= 1'b0;
      ack        <= 1'b0;
      rec_wait   <= 1'b0;
      rec_req    <= 1'b0;
      rec_addr   <= 9'd0;
      core_rdata <= 16'd0;
    end else if (rec_wait) begin
      if (rec_done || !pipeline_running) begin
        rec_wait   <= 1'b0;
        rec_req    <= 1'b0;
        ack        <= req_seen;
        core_rdata <= rec_done ? {rec_data[31:27], rec_data[10:5], rec_data[4:0]} : 16'd0;
      end
    end else if (new_request) begin
      req_seen <= req_sync;

      if (req_read && req_addr == ADDR_REC_STATE && core_running && pipeline_running) begin
        rec_wait <= 1'b1;
        rec_req  <= 1'b1;
        rec_addr <= req_data[8:0];
      end else begin
        ack        <= req_sync;
        core_rdata <= req_read && core_running ? core_read_value : 16'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_metric <= 16'd0;
    end else if (rec_wait && rec_done) begin
      rec_metric <= rec_data[26:11];
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apply_load      <= 1'b0;
      restart_request <= 8'd0;
      bist_start      <= 1'b0;
      bist_clear      <= 1'b0;
      counters_clear  <= 1'b0;
    end else begin
      apply_load      <= execute && req_addr == ADDR_APPLY;
      restart_request <= execute && req_addr == ADDR_RESTART ? req_data[7:0] : 8'd0;
      bist_start      <= execute && req_addr == ADDR_BIST_CTRL && req_data[0];
      bist_clear      <= execute && req_addr == ADDR_BIST_CTRL && req_data[1];
      counters_clear  <= execute && req_addr == ADDR_CNT_CLEAR;
    end
  end

  // ==========================================================================
  // Staged and active configuration
  // ==========================================================================

  logic        staged_clk;
  logic        active_clk;
  logic [7:0]  staged_group_mode;
  logic [7:0]  staged_group_overlay;
  logic [5:0]  staged_dwell;
  logic [15:0] staged_threshold;
  logic [19:0] staged_overlay0;
  logic [19:0] staged_overlay1;

  // Both banks are also clocked while the core is in reset, so that the reset
  // takes effect in simulation even when no edge of core_rst_n is seen.
  logic staged_enable;
  logic active_enable;

  assign staged_enable = apply_load | !core_running;
  assign active_enable = apply_take | !core_running;

  scs_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_enable),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  scs_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // The shadow registers are stable here, because the next SPI write can end
  // no earlier than 24 SCLK edges after the APPLY request.
  always_ff @(posedge staged_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_group_mode    <= 8'h00;
      staged_group_overlay <= 8'h00;
      staged_dwell         <= 6'd0;
      staged_threshold     <= 16'hFFFF;
      staged_overlay0      <= 20'd0;
      staged_overlay1      <= 20'd0;
    end else begin
      staged_group_mode    <= shadow_group_mode;
      staged_group_overlay <= shadow_group_overlay;
      staged_dwell         <= shadow_dwell;
      staged_threshold     <= shadow_threshold;
      staged_overlay0      <= shadow_overlay0;
      staged_overlay1      <= shadow_overlay1;
    end
  end

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_group_l5      <= 8'h00;
      cfg_group_overlay <= 8'h00;
      cfg_dwell         <= 6'd0;
      cfg_threshold     <= 16'hFFFF;
      cfg_overlay0      <= 20'd0;
      cfg_overlay1      <= 20'd0;
    end else begin
      cfg_group_l5      <= staged_group_mode;
      cfg_group_overlay <= staged_group_overlay;
      cfg_dwell         <= staged_dwell;
      cfg_threshold     <= staged_threshold;
      cfg_overlay0      <= staged_overlay0;
      cfg_overlay1      <= staged_overlay1;
    end
  end

  // A new APPLY in the cycle of a take stays pending for the next frame
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apply_pending <= 1'b0;
    end else if (apply_load) begin
      apply_pending <= 1'b1;
    end else if (apply_take) begin
      apply_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  logic short_sync;
  logic long_sync;
  logic overflow_sync;
  logic busy_sync;
  logic short_seen;
  logic long_seen;
  logic overflow_seen;
  logic busy_seen;

  scs_sync u_short_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (short_toggle),
    .q     (short_sync)
  );

  scs_sync u_long_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (long_toggle),
    .q     (long_sync)
  );

  scs_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  scs_sync u_busy_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (busy_toggle),
    .q     (busy_sync)
  );

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      short_seen    <= 1'b0;
      long_seen     <= 1'b0;
      overflow_seen <= 1'b0;
      busy_seen     <= 1'b0;
    end else begin
      short_seen    <= short_sync;
      long_seen     <= long_sync;
      overflow_seen <= overflow_sync;
      busy_seen     <= busy_sync;
    end
  end

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      count_short    <= 16'd0;
      count_long     <= 16'd0;
      count_overflow <= 16'd0;
      count_dropped  <= 16'd0;
      busy_error     <= 1'b0;
    end else if (counters_clear) begin
      count_short    <= 16'd0;
      count_long     <= 16'd0;
      count_overflow <= 16'd0;
      count_dropped  <= 16'd0;
      busy_error     <= 1'b0;
    end else begin
      if (short_sync != short_seen && count_short != 16'hFFFF) begin
        count_short <= count_short + 16'd1;
      end

      if (long_sync != long_seen && count_long != 16'hFFFF) begin
        count_long <= count_long + 16'd1;
      end

      if (overflow_sync != overflow_seen && count_overflow != 16'hFFFF) begin
        count_overflow <= count_overflow + 16'd1;
      end

      if (drop && count_dropped != 16'hFFFF) begin
        count_dropped <= count_dropped + 16'd1;
      end

      if (busy_sync != busy_seen) begin
        busy_error <= 1'b1;
      end
    end
  end

endmodule
