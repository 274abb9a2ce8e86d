/* Hand-made excerpt of A0's slow view, with the clock pins only and no minimum period on clk_ctl, as the writer left it for a generated clock. */
library (nbu_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,313.755");
  }
  cell ("nbu") {
    area : 25740.012;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 7.0762;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("91.32,91.49,91.47,91.29,90.53,88.2,83.27,72.89");
        }
        fall_constraint(template_1) {
 values("107.66,107.74,108.03,108.71,110.28,113.97,120.94,134.13");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("982.57501");
        }
        fall_constraint(scalar) {
          values("982.57501");
        }
      }
    }
    pin("clk_ctl") {
      direction : input;
      clock : true;
      capacitance : 0.9246;
      timing() {
        related_pin : "clk_ctl";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("75.52,75.69,75.84,75.63,74.54,72.29,67.09,56.39");
        }
        fall_constraint(template_1) {
 values("94.46,94.53,94.61,95.32,97.2,100.56,107.33,120.08");
        }
      }
    }
  }
}
