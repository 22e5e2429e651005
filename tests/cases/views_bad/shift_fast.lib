/* Written by make_case.py */
library (gavelo_bin_shift_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.5");
    index_2("0.005,0.1");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.5");
    index_2("0,0.5");
  }
  type ("px_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("gavelo_bin") {
    area : 5000.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("pix_clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin("px_valid") {
      direction : input;
      capacitance : 0.005;
    }
    bus("px_data") {
      bus_type : px_data;
      direction : input;
      pin("px_data[1]") {
        direction : input;
      }
      pin("px_data[0]") {
        direction : input;
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[0]") {
        direction : input;
      timing() {
        related_pin : "pix_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("0.126,0.136",\
 "0.146,0.156");
        }
      }
      timing() {
        related_pin : "pix_clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("0.042,0.052",\
 "0.062,0.072");
        }
      }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {
        direction : output;
      timing() {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("1.956,2.097",\
 "2.003,2.144");
        }
        cell_fall(template_1) {
 values("1.915,2.043",\
 "1.962,2.090");
        }
      }
      }
    }
    pin("px_ready") {
      direction : output;
      timing() {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("1.222,1.310",\
 "1.252,1.340");
        }
        cell_fall(template_1) {
 values("1.197,1.277",\
 "1.226,1.306");
        }
      }
    }
  }
}
