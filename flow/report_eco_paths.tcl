# Setup and hold at the data input of every register that the metal-only change rewired,
# and setup from its output, with the sign-off's extraction of one corner.
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

set report [open $::env(PATHS_REPORT) w]
puts $report "# register  setup_at_D_ns  hold_at_D_ns  setup_from_Q_ns"
set plan [open $::env(PATHS_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [llength $line] < 2} {
    continue
  }
  set name [lindex $line 1]
  set flop [get_cells -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  if {[llength $flop] != 1} {
    error "no single cell $name"
  }
  set data [get_pins -of_objects $flop -filter "name == D"]
  set paths [find_timing_paths -from [get_pins -of_objects $flop -filter "name == Q"] -path_delay max]
  if {[llength $paths] == 0} {
    error "$name: no path from its output"
  }
  puts $report [format "%s  %.3f  %.3f  %.3f" $name [get_property $data slack_max] [get_property $data slack_min] \
    [get_property [lindex $paths 0] slack]]
}
close $plan
close $report
