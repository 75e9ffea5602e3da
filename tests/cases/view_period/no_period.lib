library (ipe_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("ipe") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.5013;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("85.34");
        }
        fall_constraint(scalar) {
          values("117.33");
        }
      }
    }
  }
}
