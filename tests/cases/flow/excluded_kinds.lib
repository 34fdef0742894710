/* Test library: one cell of each kind that the approved list keeps or removes */
library (test_kinds) {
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
  cell (test_buf_2) {
    area : 10.0;
    cell_footprint : "buf";
    pin (A) {
      direction : "input";
    }
    pin (X) {
      direction : "output";
      function : "A";
    }
  }
  cell (test_dfrbp_1) {
    area : 10.0;
    ff (IQ,IQN) {
      next_state : "D";
      clocked_on : "CLK";
      clear : "!RESET_B";
    }
    pin (D) {
      direction : "input";
    }
    pin (CLK) {
      direction : "input";
    }
    pin (RESET_B) {
      direction : "input";
    }
    pin (Q) {
      direction : "output";
      function : "IQ";
    }
  }
  cell (test_and4_1) {
    area : 10.0;
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
    pin (C) {
      direction : "input";
    }
    pin (D) {
      direction : "input";
    }
    pin (X) {
      direction : "output";
      function : "A*B*C*D";
    }
  }
  cell (test_mux4_1) {
    area : 10.0;
    pin (A0) {
      direction : "input";
    }
    pin (A1) {
      direction : "input";
    }
    pin (A2) {
      direction : "input";
    }
    pin (A3) {
      direction : "input";
    }
    pin (S0) {
      direction : "input";
    }
    pin (S1) {
      direction : "input";
    }
    pin (X) {
      direction : "output";
      function : "(A0*!S0*!S1)+(A1*S0*!S1)+(A2*!S0*S1)+(A3*S0*S1)";
    }
  }
  cell (test_a221oi_1) {
    area : 10.0;
    pin (A1) {
      direction : "input";
    }
    pin (A2) {
      direction : "input";
    }
    pin (B1) {
      direction : "input";
    }
    pin (B2) {
      direction : "input";
    }
    pin (C1) {
      direction : "input";
    }
    pin (Y) {
      direction : "output";
      function : "!((A1*A2)+(B1*B2)+C1)";
    }
  }
  cell (test_ebufn_2) {
    area : 10.0;
    pin (A) {
      direction : "input";
    }
    pin (TE_B) {
      direction : "input";
    }
    pin (Z) {
      direction : "output";
      function : "A";
      three_state : "TE_B";
    }
  }
  cell (test_dlygate4_1) {
    area : 10.0;
    cell_footprint : "dlygate4";
    pin (A) {
      direction : "input";
    }
    pin (X) {
      direction : "output";
      function : "A";
    }
  }
  cell (test_dlhq_1) {
    area : 10.0;
    latch (IQ,IQN) {
      data_in : "D";
      enable : "GATE";
    }
    pin (D) {
      direction : "input";
    }
    pin (GATE) {
      direction : "input";
    }
    pin (Q) {
      direction : "output";
      function : "IQ";
    }
  }
  cell (test_inv_16) {
    area : 10.0;
    pin (A) {
      direction : "input";
    }
    pin (Y) {
      direction : "output";
      function : "!A";
    }
  }
  cell (test_lgcp_1) {
    area : 10.0;
    clock_gating_integrated_cell : "latch_posedge";
    pin (CLK) {
      direction : "input";
      clock_gate_clock_pin : true;
    }
    pin (GATE) {
      direction : "input";
      clock_gate_enable_pin : true;
    }
    pin (GCLK) {
      direction : "output";
      clock_gate_out_pin : true;
      state_function : "CLK*IQ";
    }
  }
}
