# PIXEL INPUT, SOUTH EDGE
set pixel_inputs [get_ports {px_valid px_data[*] px_sof px_eol}]
set pixel_outputs [get_ports px_ready]
set pixel_clock [at_mean_arrival pix_clk]

if {$timing_mode in {func bist} && [info exists pixel_grade_budget]} {
    set pixel_budget $pixel_grade_budget
} elseif {$timing_mode in {func bist}} {
    set pixel_budget [expr {0.65 * $pix_period}]
} else {
    set pixel_budget [expr {0.50 * $pix_period}]
}

set_input_delay {*}$pixel_clock -max $pixel_budget $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max $pixel_budget $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs

# Scan drives the reset straight from the pin in test mode, so it is timed there.
if {$timing_mode in {shift capture}} {
    set_input_delay {*}$pixel_clock -max $pixel_budget [get_ports pix_rst_n]
    set_input_delay {*}$pixel_clock -min 0.0 [get_ports pix_rst_n]
}
