# SPEED GRADE
# The 160 MHz grade sets SPEED_GRADE to 160, in the environment or as a Tcl variable. Its port
# budgets on pix_clk stay in nanoseconds, since the chip's wires outside the block do not change.
if {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
} elseif {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} else {
    set speed_grade 140
}
switch -- $speed_grade {
    140 {
        set pix_grade_period 7.1429
        set pix_grade_uncertainty 0.2142
    }
    160 {
        set pix_grade_period 6.25
        set pix_grade_uncertainty 0.1875
        set pixel_grade_budget 4.643
        set stream_grade_budget 3.214
        set test_grade_budget 3.571
    }
    default {
        error "SPEED_GRADE $speed_grade: only 140 and 160 are defined"
    }
}

# CLOCKS
if {$timing_mode in {shift capture}} {
    set pix_period 40.0
    create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks pix_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]
} else {
    set pix_period $pix_grade_period
    create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
    set_clock_uncertainty -setup $pix_grade_uncertainty [get_clocks pix_clk]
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
