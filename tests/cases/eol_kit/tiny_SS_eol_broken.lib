library (tiny_SS_eol) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  default_max_transition : 100;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("1, 8");
  }
  cell (INVx1_TINY) {
    area : 0.044;
    pin (A) {
      direction : input;
      capacitance : 0.6;
      max_transition : 100;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
      max_transition : 80;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 8");
          values ( \
            "13.125, 31.5", \
            "21.0, 43.3125" \
          );
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 8");
          values ("8.4, 26.25", "14.7, 34.65");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 8");
          values ("10.5, 23.1", "0, 37.0");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 40");
          index_2 ("1, 8");
          values ("6.0, 20.0", "11.0, 27.0");
        }
      }
    }
  }
}
