set timing_mode func

# The layout flow reads a copy of this file from its own folder, so it names the folder.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [info script]]
}
source $constraints_dir/clocks.sdc

# MODE
# Functional mode: the APB domain runs on apb_clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# No scan shift, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# mbist_en is not held: it rises and falls while the block runs, and its wire to the BIST
# controller's synchronizer is bounded in constraints/crossings.sdc.

source $constraints_dir/boundary.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_pixel.sdc
source $constraints_dir/ports_stream.sdc
source $constraints_dir/ports_apb_test.sdc
source $constraints_dir/crossings.sdc
