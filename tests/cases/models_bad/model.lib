/* Written by make_case.py */
library (gavelo_bin_func_slow) {
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0.00000,0.50000");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.00000,0.50000");
    index_2("0.03000,0.18000");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.03000,0.18000");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.00000,0.50000");
    index_2("0.00000,0.50000");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    index_1("0.00000,0.50000");
  }
  cell ("gavelo_bin") {
    pin("pix_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0460;
      timing() {
        related_pin : "pix_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.59500,0.64500");
        }
        fall_constraint(template_1) {
 values("0.37800,0.42800");
        }
      }
      timing() {
        related_pin : "pix_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("6.42700");
        }
        fall_constraint(scalar) {
          values("6.42700");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_5) {
 values("1.26200,1.36200");
        }
        cell_fall(template_5) {
 values("1.17200,1.27200");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_5) {
 values("3.05100,3.15100");
        }
        cell_fall(template_5) {
 values("2.99900,3.09900");
        }
      }
    }
    pin("px_valid") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "pix_clk";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("2.12000,2.13000",\
 "2.14000,2.15000");
        }
        fall_constraint(template_4) {
 values("2.09000,2.10000",\
 "2.11000,2.12000");
        }
      }
      timing() {
        related_pin : "pix_clk";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("-1.60000,-1.59000",\
 "-1.58000,-1.57000");
        }
        fall_constraint(template_4) {
 values("-1.55000,-1.54000",\
 "-1.53000,-1.52000");
        }
      }
    }
    pin("px_ready") {
      direction : output;
      capacitance : 0.0300;
      timing() {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("3.08000,3.75500",\
 "3.12000,3.79500");
        }
        rise_transition(template_3) {
 values("0.20000,0.90000");
        }
        cell_fall(template_2) {
 values("2.99000,3.66500",\
 "3.03000,3.70500");
        }
        fall_transition(template_3) {
 values("0.20000,0.90000");
        }
      }
      timing() {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("3.40000,4.07500",\
 "3.44000,4.11500");
        }
        rise_transition(template_3) {
 values("0.20000,0.90000");
        }
        cell_fall(template_2) {
 values("3.30000,3.97500",\
 "3.34000,4.01500");
        }
        fall_transition(template_3) {
 values("0.20000,0.90000");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0040;
    }
  }
}
