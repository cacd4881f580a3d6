/* Slice timing model cut off inside its first pin, as a full disk leaves it */
library (pre_slice_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  cell (pre_slice) {
    area : 20566;
    pin (clk_core) {
      direction : input;
      capacitance : 0.6
