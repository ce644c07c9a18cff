library (aim_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template (constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 40");
    index_2 ("0, 40");
  }
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 40");
    index_2 ("1, 8");
  }
  type (data_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (aim) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (pclk) {
      direction : input;
      clock : true;
    }
    pin (cpl_valid) {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("126, 128", "127, 129");
        }
        fall_constraint(constraint_2x2) {
          values("130, 132", "131, 133");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("160, 162", "161, 163");
        }
        fall_constraint(constraint_2x2) {
          values("157, 159", "158, 160");
        }
      }
    }
    bus (cpl_data) {
      bus_type : data_2;
      direction : input;
      pin (cpl_data[1]) {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("16, 18", "17, 19");
        }
        fall_constraint(constraint_2x2) {
          values("20, 22", "21, 23");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("150, 152", "151, 153");
        }
        fall_constraint(constraint_2x2) {
          values("147, 149", "148, 150");
        }
      }
    }
    }
    pin (cpl_ready) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("470, 540", "480, 550");
        }
        cell_fall(delay_2x2) {
          values("475, 545", "485, 555");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("494, 564", "504, 574");
        }
        cell_fall(delay_2x2) {
          values("500, 570", "510, 580");
        }
      }
    }
    pin (db_valid) {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("121, 123", "122, 124");
        }
        fall_constraint(constraint_2x2) {
          values("125, 127", "126, 128");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("170, 172", "171, 173");
        }
        fall_constraint(constraint_2x2) {
          values("167, 169", "168, 170");
        }
      }
    }
    pin (db_ready) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("450, 520", "460, 530");
        }
        cell_fall(delay_2x2) {
          values("455, 525", "465, 535");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("474, 544", "484, 554");
        }
        cell_fall(delay_2x2) {
          values("480, 550", "490, 560");
        }
      }
    }
    pin (fire_ready) {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("226, 228", "227, 229");
        }
        fall_constraint(constraint_2x2) {
          values("230, 232", "231, 233");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("140, 142", "141, 143");
        }
        fall_constraint(constraint_2x2) {
          values("137, 139", "138, 140");
        }
      }
    }
    pin (fire_valid) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("540, 610", "550, 620");
        }
        cell_fall(delay_2x2) {
          values("545, 615", "555, 625");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("574, 644", "584, 654");
        }
        cell_fall(delay_2x2) {
          values("580, 650", "590, 660");
        }
      }
    }
    pin (psel) {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("416, 418", "417, 419");
        }
        fall_constraint(constraint_2x2) {
          values("420, 422", "421, 423");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("30, 32", "31, 33");
        }
        fall_constraint(constraint_2x2) {
          values("27, 29", "28, 30");
        }
      }
    }
    pin (pready) {
      direction : output;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("380, 450", "390, 460");
        }
        cell_fall(delay_2x2) {
          values("385, 455", "395, 465");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("404, 474", "414, 484");
        }
        cell_fall(delay_2x2) {
          values("410, 480", "420, 490");
        }
      }
    }
  }
}
