/* A cut-down view of all modes, in the form that write_timing_model writes: one clock pin with
   its clock tree groups, an input timed against clk and scan_clk, and an output against reg_clk.
   Written for scripts/handoff/test_mode_view.py. */
library (core_fast) {
  delay_model : table_lookup;
  cell ("core") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("181.0");
        }
      }
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.0");
        }
      }
      timing() {
        related_pin : "scan_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-90.0");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("450.0");
        }
      }
    }
  }
}
