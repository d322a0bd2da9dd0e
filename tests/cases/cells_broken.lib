/* Library whose second cell is never closed */
library (cells_broken) {
  time_unit : "1ns";
  cell (case_buf_2) {
    area : 4.0;
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (case_and2_1) {
    area : 5.0;
    pin (A) {
      direction : input;
