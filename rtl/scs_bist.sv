// ----------------------------------------------------------------------------
// scs_bist.sv  March C- controller for the twelve macros
// ----------------------------------------------------------------------------

module scs_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        clear,

  output logic        bist_active,
  output logic        bist_done,
  output logic        irq,

  output logic        bist_en,
  output logic [3:0]  bist_group,
  output logic        bist_rd,
  output logic        bist_wr,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_background,
  output logic        bist_invert,
  output logic        bist_clear
);

  // ==========================================================================
  // March state
  // ==========================================================================

  // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and
  // up r0. Each group runs the solid background, then the checkerboard.
  logic       bist_enable;
  logic [1:0] group_index;
  logic       checkerboard;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic [1:0] drain;
  logic       two_ops;
  logic       descending;
  logic       last_address;
  logic       last_element;
  logic       last_pass;

  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign last_element = element == 3'd5;
  assign last_pass    = group_index == 2'd3 && checkerboard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active  <= 1'b0;
      bist_enable  <= 1'b0;
      bist_clear   <= 1'b1;
      bist_done    <= 1'b0;
      irq          <= 1'b0;
      group_index  <= 2'd0;
      checkerboard <= 1'b0;
      element      <= 3'd0;
      second_op    <= 1'b0;
      address      <= 9'd0;
      drain        <= 2'd0;
    end else begin
      bist_clear <= 1'b0;

      if (clear) begin
        bist_done <= 1'b0;
        irq       <= 1'b0;
      end

      if (start && !bist_active) begin
        bist_active  <= 1'b1;
        bist_clear   <= 1'b1;
        bist_done    <= 1'b0;
        irq          <= 1'b0;
        group_index  <= 2'd0;
        checkerboard <= 1'b0;
        element      <= 3'd0;
        second_op    <= 1'b0;
        address      <= 9'd0;
        drain        <= 2'd3;
      end else if (bist_active && !bist_enable) begin
        // The drain count covers the start, while the queue reset reaches
        // the functional ports, and the end, while the last compares finish.
        if (drain != 2'd0) begin
          drain <= drain - 2'd1;
        end else if (element == 3'd0) begin
          bist_enable <= 1'b1;
        end else begin
          bist_active <= 1'b0;
          bist_done   <= 1'b1;
          irq         <= 1'b1;
          element     <= 3'd0;
        end
      end else if (bist_enable) begin
        if (two_ops && !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;

          if (!last_address) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end else if (!last_element) begin
            element <= element + 3'd1;
            address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
          end else if (!last_pass) begin
            element      <= 3'd0;
            address      <= 9'd0;
            checkerboard <= !checkerboard;
            group_index  <= checkerboard ? group_index + 2'd1 : group_index;
          end else begin
            bist_enable <= 1'b0;
            drain       <= 2'd3;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  // The data value of each operation goes out as the invert bit, and every
  // wrapper expands it with the background.
  always_comb begin
    bist_en         = bist_enable;
    bist_group      = 4'b0001 << group_index;
    bist_addr       = address;
    bist_background = {1'b0, checkerboard};
    bist_rd         = bist_enable & ((two_ops & !second_op) | last_element);
    bist_wr         = bist_enable & ((two_ops & second_op) | element == 3'd0);
    case (element)
      3'd1:    bist_invert = second_op;
      3'd2:    bist_invert = !second_op;
      3'd3:    bist_invert = second_op;
      3'd4:    bist_invert = !second_op;
      default: bist_invert = 1'b0;
    endcase
  end

endmodule
