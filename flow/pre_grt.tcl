# REPAIR ON THE GLOBAL ROUTES
# The stock step repairs timing through its own helper, with no options from the design. The
# 160 MHz grade adds that no end which already meets the hold margin is padded, as after the
# clock tree.
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) && [info procs stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$args -hold_missed_only
  }
}
