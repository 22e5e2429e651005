# STREAM OUTPUT, NORTH EDGE
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdest[*]}]
set stream_clock [at_mean_arrival pix_clk]

if {$timing_mode in {func bist} && [info exists stream_grade_budget]} {
    set stream_budget $stream_grade_budget
} elseif {$timing_mode in {func bist}} {
    set stream_budget [expr {0.45 * $pix_period}]
} else {
    set stream_budget [expr {0.50 * $pix_period}]
}

set_input_delay {*}$stream_clock -max $stream_budget $stream_inputs
set_input_delay {*}$stream_clock -min 0.0 $stream_inputs
set_output_delay {*}$stream_clock -max $stream_budget $stream_outputs
set_output_delay {*}$stream_clock -min 0.0 $stream_outputs
