// ----------------------------------------------------------------------------
// scs_clock_mux.sv  static clock select
// ----------------------------------------------------------------------------

module scs_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select is a static mode pin, so a plain mux cell is used and no
  // glitch-free switching is needed.
  sg13g2_mux2_1 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
