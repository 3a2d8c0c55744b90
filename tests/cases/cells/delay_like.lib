/* Excerpt with a delay-like cell */
library (delay_like) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  cell (case_buf_1) {
    area : 5.4;
    cell_footprint : "buf";
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (case_buf_2) {
    area : 7.3;
    cell_footprint : "buf";
    pin (A) { direction : input; capacitance : 0.003; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (case_slow_1) {
    area : 9.1;
    cell_footprint : "slowbuf";
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (case_nand2_1) {
    area : 5.4;
    cell_footprint : "nand2";
    pin (A) { direction : input; capacitance : 0.002; }
    pin (B) { direction : input; capacitance : 0.002; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
}
