# REGISTERS, WEST EDGE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

if {$timing_mode in {func bist}} {
    set apb_clock [at_mean_arrival apb_clk]
    set apb_budget [expr {0.50 * $apb_period}]
} else {
    set apb_clock [at_mean_arrival pix_clk]
    set apb_budget [expr {0.50 * $pix_period}]
}

set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan drives the reset straight from the pin in test mode, so it is timed there.
if {$timing_mode in {shift capture}} {
    set_input_delay {*}$apb_clock -max $apb_budget [get_ports apb_rst_n]
    set_input_delay {*}$apb_clock -min 0.0 [get_ports apb_rst_n]
}

# TEST, WEST EDGE
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set test_clock [at_mean_arrival pix_clk]
if {$timing_mode in {func bist} && [info exists test_grade_budget]} {
    set test_budget $test_grade_budget
} else {
    set test_budget [expr {0.50 * $pix_period}]
}

set_input_delay {*}$test_clock -max $test_budget $test_inputs
set_input_delay {*}$test_clock -min 0.0 $test_inputs
set_output_delay {*}$test_clock -max $test_budget $test_outputs
set_output_delay {*}$test_clock -min 0.0 $test_outputs
