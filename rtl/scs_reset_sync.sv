// ----------------------------------------------------------------------------
// scs_reset_sync.sv  reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module scs_reset_sync #(
  parameter bit HALF_CYCLE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic request_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  // The pad reset clears both flops at once. A register-driven request is
  // sampled like any other crossing, so it asserts and releases on the
  // edges of this clock.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
    end else begin
      meta <= request_n;
    end
  end

  // The half-cycle form takes its second stage on the falling edge, so that
  // the domain sees a request at the second rising edge after it.
  if (HALF_CYCLE) begin : g_half
    always_ff @(negedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        released <= 1'b0;
      end else begin
        released <= meta;
      end
    end
  end else begin : g_full
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        released <= 1'b0;
      end else begin
        released <= meta;
      end
    end
  end

  // Scan takes the reset straight from the pad
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
