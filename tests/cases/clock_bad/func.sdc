create_clock -name pix_clk -period 7.1429 [get_ports pix_clk]
