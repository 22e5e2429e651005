create_clock -name pix_clk -period 7.1429 [get_ports {pix_clk}]
set_clock_uncertainty -setup 0.2142 pix_clk
set_clock_uncertainty -hold 0.0500 pix_clk
set_propagated_clock [get_clocks {pix_clk}]
set_input_delay 0.0000 -clock [get_clocks {pix_clk}] -min -add_delay -reference_pin [get_pins {u_in/CLK}] [get_ports {px_valid}]
set_input_delay 4.642885 -clock [get_clocks {pix_clk}] -max -add_delay -reference_pin [get_pins {u_in/CLK}] [get_ports {px_valid}]
set_output_delay 0.0000 -clock [get_clocks {pix_clk}] -min -add_delay -reference_pin [get_pins {u_in/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 3.214305 -clock [get_clocks {pix_clk}] -max -add_delay -reference_pin [get_pins {u_in/CLK}] [get_ports {m_axis_tvalid}]
set_case_analysis 0 [get_ports {test_mode}]
set_load -pin_load 0.0100 [get_ports {m_axis_tvalid}]
