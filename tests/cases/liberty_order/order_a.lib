library (case) {
  cell (scs_chip) {
    pin("res_clk") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "lnk_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("2.08723,2.38175");
        }
      }
      timing() {
        related_pin : "lnk_clk";
        timing_type : falling_edge;
        cell_rise(template_1) {
          values("-9.85274,-9.55822");
        }
      }
    }
  }
}
