# Options of the router's hold repair. With HOLD_MISSED_ONLY set, ends that already meet the
# hold margin get no padding; without it the repair pads ends that meet hold narrowly, as for
# release 1.0.
set ::hold_repair_options {}
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
  set ::hold_repair_options {-hold_missed_only}
}
