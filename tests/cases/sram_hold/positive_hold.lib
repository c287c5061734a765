/* Check case of scripts/check_sram_hold_derate.py: one hold check of zero
   and one positive, each of which an early derate below 1 would loosen */
library (case_positive_hold) {
  time_unit : "1ns";
  cell (case_sram) {
    pin (clk0) {
      direction : input;
      clock : true;
    }
    pin (csb0) {
      direction : input;
      timing () {
        related_pin : "clk0";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("-0.056");
        }
        fall_constraint (scalar) {
          values ("0.000");
        }
      }
    }
    pin (web0) {
      direction : input;
      timing () {
        related_pin : "clk0";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.020");
        }
        fall_constraint (scalar) {
          values ("-0.056");
        }
      }
    }
  }
}
