library (griffon_bre_case) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("griffon_bre") {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0180;
    }
    pin ("smp_i[0]") {
      direction : input;
      capacitance : 0.0304;
    }
    pin ("rec_valid") {
      direction : output;
      capacitance : 0.0042;
    }
  }
}
