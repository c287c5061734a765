/* Check case of scripts/check_sram_hold_derate.py: a view with no hold check
   gives the check nothing to judge, which must fail */
library (case_no_hold) {
  time_unit : "1ns";
  cell (case_sram) {
    pin (clk0) {
      direction : input;
      clock : true;
    }
  }
}
