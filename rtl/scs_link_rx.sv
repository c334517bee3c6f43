// ----------------------------------------------------------------------------
// scs_link_rx.sv  DDR link capture and frame check
// ----------------------------------------------------------------------------

module scs_link_rx (
  input  logic        lnk_clk,
  input  logic        por_rst_n,
  input  logic        link_rst_n,
  input  logic        queue_rst_n,

  input  logic [7:0]  lnk_d,
  input  logic        lnk_valid,
  input  logic        lnk_frame,

  output logic        push,
  output logic [15:0] push_data,
  output logic        push_frame,
  output logic        push_error,
  input  logic        fifo_full,
  input  logic        frame_full,

  output logic        short_toggle,
  output logic        long_toggle,
  output logic        overflow_toggle
);

  // ==========================================================================
  // DDR capture
  // ==========================================================================

  // I, valid and frame are launched with the rising edge and taken half a
  // cycle later. Q follows on the falling edge and is taken at the next rising
  // edge, so one rising-edge register stage then holds the whole subsum.
  logic [7:0] fall_i;
  logic       fall_valid;
  logic       fall_frame;

  always_ff @(negedge lnk_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fall_valid <= 1'b0;
      fall_frame <= 1'b0;
    end else begin
      fall_valid <= lnk_valid;
      fall_frame <= lnk_frame;
    end
  end

  always_ff @(negedge lnk_clk) begin
    fall_i <= lnk_d;
  end

  logic [7:0] word_i;
  logic [7:0] word_q;
  logic       word_valid;
  logic       word_frame;

  always_ff @(posedge lnk_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      word_valid <= 1'b0;
      word_frame <= 1'b0;
    end else begin
      word_valid <= fall_valid;
      word_frame <= fall_frame;
    end
  end

  always_ff @(posedge lnk_clk) begin
    word_i <= fall_i;
    word_q <= lnk_d;
  end

  // ==========================================================================
  // Frame check
  // ==========================================================================

  logic       running;
  logic       waiting;
  logic       damaged;
  logic       long_seen;
  logic [9:0] count;
  logic       frame_word;
  logic       cell_word;
  logic       count_full;
  logic       frame_accept;
  logic       cell_accept;
  logic       short_event;
  logic       long_event;
  logic       overflow_event;

  assign frame_word = running & word_valid & word_frame;
  assign cell_word  = running & word_valid & !word_frame & !waiting;
  assign count_full = count == 10'd512;

  assign frame_accept = frame_word & !fifo_full & !frame_full;
  assign cell_accept  = cell_word & !count_full & !fifo_full;

  assign short_event    = frame_word & !waiting & !count_full;
  assign long_event     = cell_word & count_full & !long_seen;
  assign overflow_event = (frame_word & !frame_accept) | (cell_word & !count_full & fifo_full);

  assign push       = frame_accept | cell_accept;
  assign push_data  = {word_i, word_q};
  assign push_frame = frame_word;
  assign push_error = damaged;

  // The queue reset puts the link in the wait state, and the first frame
  // after it is marked damaged so that every group restarts.
  always_ff @(posedge lnk_clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      running   <= 1'b0;
      waiting   <= 1'b1;
      damaged   <= 1'b1;
      long_seen <= 1'b0;
      count     <= 10'd0;
    end else begin
      running <= 1'b1;

      if (frame_accept) begin
        waiting   <= 1'b0;
        damaged   <= 1'b0;
        long_seen <= 1'b0;
        count     <= 10'd1;
      end else if (cell_accept) begin
        count <= count + 10'd1;
      end

      if (overflow_event) begin
        waiting <= 1'b1;
        damaged <= 1'b1;
      end

      if (long_event) begin
        long_seen <= 1'b1;
        damaged   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Event toggles
  // ==========================================================================

  always_ff @(posedge lnk_clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      short_toggle    <= 1'b0;
      long_toggle     <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      short_toggle    <= short_toggle ^ short_event;
      long_toggle     <= long_toggle ^ long_event;
      overflow_toggle <= overflow_toggle ^ overflow_event;
    end
  end

endmodule
