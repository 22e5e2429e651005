set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage $::env(TIMING_STAGE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# DESIGN AT ONE CORNER
# One corner a session, as sign-off reads it: with both loaded, a clock's latency mixes them.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built [expr {$stage ne "3_5_place_dp"}]
set sdc_after_parasitics [expr {[info exists ::env(SDC_AFTER_PARASITICS)] && $::env(SDC_AFTER_PARASITICS)}]
if {!$sdc_after_parasitics} {
  read_sdc $::env(TIMING_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
# The fitted wire values are given by corner, and this session has one corner and no scene
# of that name, so its corner's lines are applied without the option.
if {[info exists ::env(FLOW_RC_TCL)] && $::env(FLOW_RC_TCL) ne ""} {
  set rc_file [open $::env(FLOW_RC_TCL)]
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp "^(set_layer_rc|set_wire_rc) -corner $corner (.*)$" $line -> command options]} {
      $command {*}$options
    }
  }
  close $rc_file
}

# PARASITICS
switch $stage {
  3_5_place_dp - 4_1_cts {
    estimate_parasitics -placement
  }
  5_1_grt - 5_1_test_hold {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}

# The port delays' reference register is chosen on the wires known when the constraints are
# read, as in the sign-off.
if {$sdc_after_parasitics} {
  read_sdc $::env(TIMING_SDC)
}

# SUMMARY
# The timer returns seconds.
set line [format "stage %s mode %s corner %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  $stage $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
set summary [open $report_dir/timing_${mode}_$corner.txt w]
puts $summary $line
close $summary
puts "TIMING $line"

# PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $report_dir/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $report_dir/hold_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits_${mode}_$corner.rpt
