library (small_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  cell (small) {
    area : 116.64;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin (a) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (y_out) {
      direction : output;
    }
  }
}
