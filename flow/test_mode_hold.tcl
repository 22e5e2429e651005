# HOLD IN THE TEST MODES
# The flow repairs against the functional constraints, where scan_en and test_mode are
# held low and the resets' removal is not timed. Each test mode's constraints are read
# in a session of their own after global routing, and hold is repaired there on the
# global routes, since the sizing at global routing moves test paths by 0.1 ns.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
# The port delays count from a reference register that the constraints choose by the wires
# known when they are read. The 160 MHz grade estimates the wires first, so that the
# reference is the register at the mean arrival and not one picked on unloaded nets.
if {[info exists ::env(SDC_AFTER_PARASITICS)] && $::env(SDC_AFTER_PARASITICS)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(FLOW_RC_TCL)] && $::env(FLOW_RC_TCL) ne ""} { source $::env(FLOW_RC_TCL) }
  estimate_parasitics -global_routing
  read_sdc $::env(TIMING_SDC)
} else {
  read_sdc $::env(TIMING_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(FLOW_RC_TCL)] && $::env(FLOW_RC_TCL) ne ""} { source $::env(FLOW_RC_TCL) }
}
# The platform's barred cells, as in the flow's own steps.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -global_routing

global_route -start_incremental
source $::env(HOLD_REPAIR_HOOK)
repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN) {*}$::hold_repair_options

# Release 2.1 pads the hold of the paths from the APB ports further, since they lost up to
# 0.035 ns between the global routes and the extraction, and their setup has over 4 ns in
# hand. The exceptions leave every other path out of this repair alone; the database keeps
# no constraint of this session.
if {[info exists ::env(PORT_HOLD_MARGIN)] && $::env(PORT_HOLD_MARGIN) ne ""} {
  set other_inputs {}
  foreach port [all_inputs] {
    if {![string match $::env(PORT_HOLD_PORTS) [get_full_name $port]]} {
      lappend other_inputs $port
    }
  }
  set_false_path -hold -from $other_inputs
  set_false_path -hold -from [all_registers]
  repair_timing -hold -hold_margin $::env(PORT_HOLD_MARGIN) {*}$::hold_repair_options
}
detailed_placement
global_route -end_incremental
check_placement
write_db $::env(STAGE_DB)
