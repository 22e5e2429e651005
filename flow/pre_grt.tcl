# REPAIR ON THE GLOBAL ROUTES
if {[info exists ::env(FLOW_RC_TCL)] && $::env(FLOW_RC_TCL) ne ""} { source $::env(FLOW_RC_TCL) }
# The stock step repairs timing through its own helper, with no options from the design. The
# grade's hold options are added to it, as after the clock tree.
source $::env(HOLD_REPAIR_HOOK)
if {[llength $::hold_repair_options] > 0 && [info procs stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$args {*}$::hold_repair_options
  }
}
