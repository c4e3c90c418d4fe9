/* Bond pad view for timing: a passive 70 x 70 um metal stack with one pin */
library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;
  cell (bondpad_70x70) {
    area : 4900.0;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
