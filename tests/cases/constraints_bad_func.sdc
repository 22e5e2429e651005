# Functional constraints with two faults that scripts/check_constraints.tcl must report: the stream
# port file is left out, so the north outputs have no delay, and a false path names a port that
# does not exist.
set timing_mode func
set constraints_dir constraints
source $constraints_dir/clocks.sdc

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source $constraints_dir/boundary.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_pixel.sdc
source $constraints_dir/ports_apb_test.sdc
source $constraints_dir/crossings.sdc

set_false_path -from [get_ports px_start]
