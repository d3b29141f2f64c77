library (views_bad_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  cell (views_bad) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1;
      timing () {
        related_pin : "clk";
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("30"); }
        cell_fall (scalar) { values ("30"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("30"); }
        cell_fall (scalar) { values ("30"); }
      }
    }
    pin (d) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("45"); }
        fall_constraint (scalar) { values ("45"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("120"); }
        cell_fall (scalar) { values ("120"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
