set mode $::env(TIMING_MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# DESIGN AT THE SLOW CORNER
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
# The STA returns seconds.
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set summary [open $report_dir/timing_$mode.txt w]
puts $summary [format "mode %s wns_ns %.3f tns_ns %.3f hold_wns_ns %.3f" $mode $wns $tns $hold]
close $summary
puts [format "TIMING %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (ideal clocks)" $mode $wns $tns $hold]

# PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $report_dir/paths_$mode.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/ends_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits_$mode.rpt
