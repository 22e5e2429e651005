foreach name {STAGE_DB TIMING_SDC TIMING_MODE TIMING_LIBS PARASITICS PORT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_port_paths: $name is not set"
  }
}
set report_file $::env(PORT_REPORT)
file mkdir [file dirname $report_file]
set out [open $report_file.tmp w]

# DESIGN AT ONE CORNER
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
if {![file isfile $::env(PARASITICS)]} {
  error "report_port_paths: no SPEF $::env(PARASITICS)"
}
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# PORT PATHS
# The worst path into every endpoint from a data input, and to every output, for setup and
# for hold. Clock ports start no data path here.
proc emit {kind paths} {
  foreach path $paths {
    puts $::out [format "PATH %s %s %.4f %s %s" $::env(TIMING_MODE) $kind [expr {[$path slack] * 1e9}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return [llength $paths]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set counts {}
foreach {kind delay} {setup max hold min} {
  lappend counts [emit $kind [find_timing_paths -path_delay $delay -from $inputs -group_path_count 100000000 -endpoint_path_count 1]]
  lappend counts [emit $kind [find_timing_paths -path_delay $delay -to $outputs -group_path_count 100000000 -endpoint_path_count 1]]
}
puts $out "END [join $counts { }]"
close $out
file rename -force $report_file.tmp $report_file
puts "PORT PATHS [join $counts { }]"
