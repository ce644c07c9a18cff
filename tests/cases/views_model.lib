library (aim_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  type (bus_1_0) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (aim) {
    area : 80;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin (pclk) {
      direction : input;
      clock : true;
      capacitance : 0.8;
    }
    pin (y) {
      direction : output;
    }
    bus (a) {
      bus_type : bus_1_0;
      direction : input;
      capacitance : 0.6;
    }
  }
}
