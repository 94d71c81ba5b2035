/* A small model in the form that write_timing_model writes, for the
   calibration's own test (tests/test_model_calibrate.py). Times in ps. */
library (dft_precoder_slow) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  cell ("dft_precoder") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("500.00000");
        }
      }
    }
    pin("in_a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("300.00000");
        }
        fall_constraint(scalar) {
          values("310.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("5.00000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-400.00000");
        }
      }
    }
    pin("out_q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("600.00000,610.00000,620.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("15.00000,20.00000,30.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("590.00000,600.00000,610.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("14.00000,19.00000,29.00000");
        }
      }
    }
  }
}
