// ----------------------------------------------------------------------------
// scs_pkg.sv  design parameters of the synchronizer
// ----------------------------------------------------------------------------

package scs_pkg;

  // Sizing
  localparam int HYPOTHESES    = 6;
  localparam int CELLS         = 512;
  localparam int SLOTS         = 20;
  localparam int PHASES        = 20;
  localparam int GROUPS        = 8;

  // Passes per closing cell
  localparam int PASSES_L1     = (2 * PHASES + HYPOTHESES - 1) / HYPOTHESES;
  localparam int PASSES_L5     = (PHASES + HYPOTHESES - 1) / HYPOTHESES;

  // FIFO read of a closing subsum to its result write, in clk cycles
  localparam int LATENCY_BOUND = 20;

endpackage
