/* Two RVT cells and no SLVT one, which the banned-cell query must refuse */
library (eco_no_slvt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    pin (A) {
      direction : input;
      capacitance : 0.63;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (AOI221xp5_ASAP7_75t_R) {
    area : 0.1166;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!((A1 * A2) + (B1 * B2) + C)";
    }
  }
}
