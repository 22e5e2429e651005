set timing_mode capture

# The layout flow reads a copy of this file from its own folder, so it names the folder.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [info script]]
}
source $constraints_dir/clocks.sdc

# MODE
# Test mode: the clock mux puts the APB domain on pix_clk and the resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]
# Scan capture: one functional edge with both domains on pix_clk and no cut between them.
set_case_analysis 0 [get_ports scan_en]
# The memory BIST controller is idle.
set_case_analysis 0 [get_ports mbist_en]
# The tester holds apb_clk low, since the clock mux takes the APB domain off it.
set_case_analysis 0 [get_ports apb_clk]

source $constraints_dir/boundary.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_pixel.sdc
source $constraints_dir/ports_stream.sdc
source $constraints_dir/ports_apb_test.sdc
