/* Test library: a cell of a kind that no rule of the approved list covers */
library (test_unknown) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  cell (test_nand2_1) {
    area : 10.0;
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
    pin (Y) {
      direction : "output";
      function : "!(A*B)";
    }
  }
  cell (test_jk_1) {
    area : 10.0;
    statetable ("J K CLK", "IQ") {
      table : "H L R : - : H";
    }
    pin (J) {
      direction : "input";
    }
    pin (K) {
      direction : "input";
    }
    pin (CLK) {
      direction : "input";
    }
    pin (Q) {
      direction : "output";
      function : "IQ";
    }
  }
}
