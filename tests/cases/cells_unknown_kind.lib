/* Small library with one cell of no known kind: a state table that is no clock gate */
library (cells_unknown_kind) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  cell (case_inv_2) {
    area : 4.0;
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (case_nand2_1) {
    area : 5.0;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A&B)";
    }
  }
  cell (case_toggle_1) {
    area : 20.0;
    pin (T) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "state";
    }
    statetable ("T", "state") {
      table : "H : L : H, \
               H : H : L, \
               L : - : N";
    }
  }
}
