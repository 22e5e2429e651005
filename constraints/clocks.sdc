# CLOCKS
if {$timing_mode in {shift capture}} {
    set pix_period 40.0
    create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks pix_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]
} else {
    set pix_period 7.1429
    create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
    set_clock_uncertainty -setup 0.2142 [get_clocks pix_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

    set apb_period 20.0
    create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
    set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
