if {[info exists ::env(FLOW_RC_TCL)] && $::env(FLOW_RC_TCL) ne ""} { source $::env(FLOW_RC_TCL) }
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] macro_clock_gates.tcl]
detailed_placement
check_placement
