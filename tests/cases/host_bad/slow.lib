library (gavelo_bin_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0");
  }
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    index_1("0");
  }
  lu_table_template(delay) {
    variable_1 : total_output_net_capacitance;
    index_1("0.01, 0.3");
  }
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("0.01, 0.3");
  }
  type ("px_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("gavelo_bin") {
    area : 20321.28;
    is_macro_cell : true;
    interface_timing : true;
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
      capacitance : 0.05;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("1.30");
        }
        cell_fall(tree) {
          values("1.25");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("2.90");
        }
        cell_fall(tree) {
          values("2.85");
        }
      }
    }
    pin("px_valid") {
      direction : input;
      capacitance : 0.04;
      timing() {
        related_pin : "pix_clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("2.08");
        }
        fall_constraint(constraint) {
          values("2.09");
        }
      }
      timing() {
        related_pin : "pix_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-1.60");
        }
        fall_constraint(constraint) {
          values("-1.55");
        }
      }
    }
    bus("px_data") {
      bus_type : px_data;
      direction : input;
      capacitance : 0.04;
    }
    pin("m_axis_tvalid") {
      direction : output;
      max_capacitance : 0.3;
      timing() {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("4.10, 4.60");
        }
        cell_fall(delay) {
          values("4.00, 4.40");
        }
        rise_transition(load) {
          values("0.30, 0.60");
        }
        fall_transition(load) {
          values("0.25, 0.50");
        }
      }
    }
    pin("m_axis_tready") {
      direction : input;
      capacitance : 0.01;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.01;
    }
    pin("px_ready") {
      direction : output;
    }
    pin("irq") {
      direction : output;
    }
  }
}
