# Timing of spare flops brought into use by flow/eco_tied_flop.tcl, at one corner and one
# mode a session, on the layout tool's own extraction of the database. For each instance of
# ECO_USED (a spare and its register a line, or registers alone) it prints the clock arrival,
# early and late, at its clock pin and the setup and hold slack at its data pin. It also
# prints the spread of the arrivals over every rising-edge register clock pin of the design,
# and the design's worst slacks.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out [open $::env(REPORT_FILE) w]

proc say {text} {
  puts $text
  puts $::out $text
}

sta::find_timing_cmd 1
proc arrival {name limit} {
  set pin [get_pins $name]
  if {![llength $pin]} {
    error "no pin $name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $limit]
  if {$path eq "NULL"} {
    error "no $limit arrival at $name"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc slack {name limit} {
  set value [get_property [get_pins $name] slack_$limit]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "no $limit slack at $name"
  }
  return [expr {$value}]
}

set early {}
set late {}
foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$path ne "NULL"} {
    lappend early [expr {[$path arrival] * 1e9}]
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path ne "NULL"} {
    lappend late [expr {[$path arrival] * 1e9}]
  }
}
if {![llength $early] || ![llength $late]} {
  error "no register clock arrival was found"
}
say [format "corner %s mode %s register clock pins %d, early arrival %.3f to %.3f ns, late arrival %.3f to %.3f ns" \
  $corner $mode [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]

set used [open $::env(ECO_USED)]
set pairs 0
while {[gets $used line] >= 0} {
  if {![llength $line]} {
    continue
  }
  incr pairs
  foreach inst $line {
    say [format "corner %s mode %s %s clock %.3f / %.3f ns, data setup slack %.3f ns, hold slack %.3f ns" \
      $corner $mode $inst [arrival $inst/CLK min] [arrival $inst/CLK max] \
      [slack $inst/D max] [slack $inst/D min]]
  }
}
close $used
if {!$pairs} {
  error "$::env(ECO_USED) lists no spare"
}
say [format "corner %s mode %s design setup_wns %.3f hold_wns %.3f" $corner $mode \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $out
