# APB AND PIXEL CLOCKS
# The two clocks are asynchronous. Configuration crosses as a held snapshot behind a synchronized
# request, status as synchronized levels and a Gray count, so each path only needs its delay
# bounded to one pixel clock period to keep the bits of a word within one capture edge.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks pix_clk] $pix_period
# Same reason as above, in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks apb_clk] $pix_period
# Hold between asynchronous clocks has no fixed edge to check against, and the synchronizers take
# any arrival.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks pix_clk]
# Same reason as above, in the other direction.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks apb_clk]

# ASYNCHRONOUS RESETS
# The resets are asserted asynchronously and released through two-flop synchronizers, so only
# the wire to the first stages is bounded, to one period of the pixel clock.
set_max_delay -ignore_clock_latency -from [get_ports {pix_rst_n apb_rst_n}] $pix_period
# Removal against a clock edge has no meaning for an asynchronous pin, and the synchronizers take
# any arrival.
set_false_path -hold -from [get_ports {pix_rst_n apb_rst_n}]

# BIST REQUEST
# mbist_en is an asynchronous level that changes while the block runs in functional mode. It
# enters the pixel domain through the BIST controller's two-flop synchronizer alone, so, as for
# the resets, only the wire to the first stage is bounded, to one period of the pixel clock.
# The bist mode holds it at 1 and the test modes at 0, so the bound applies in func alone.
if {$timing_mode eq "func"} {
    set_max_delay -ignore_clock_latency -from [get_ports mbist_en] $pix_period
    # The synchronizer takes any arrival, so no edge of the pixel clock is held against it.
    set_false_path -hold -from [get_ports mbist_en]
}
