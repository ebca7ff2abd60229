/* A stand-in partition view for the partition path check's own cases: one registered input, one
   registered output and a scan link, written by hand. */
library (partition_fixture) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  nom_voltage : 0.63;
  nom_temperature : 100;
  nom_process : 1;
  cell (fixture_part) {
    area : 100;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (d) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    pin (si) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("50"); }
        cell_fall (scalar) { values ("50"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
    pin (so) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("50"); }
        cell_fall (scalar) { values ("50"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
