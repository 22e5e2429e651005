# DESIGN
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_def $::env(MEASURE_DEF)
read_spef $::env(MEASURE_SPEF)
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The listing names each driver with one space in front and, for a partly annotated net, its
# loads with two. Only drivers on a clock network bear on the latencies.
set listing [file join $::env(MEASURE_WORK) annotation.txt]
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set drivers 0
set clock_drivers {}
while {[gets $handle line] >= 0} {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr drivers
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] && [llength [get_property $pin clocks]]} {
    lappend clock_drivers $name
  }
}
close $handle
puts "ANNOTATION $drivers [llength $clock_drivers] [lrange $clock_drivers 0 2]"

# REGISTER CLOCK PINS
# Each pin gives its active edge's arrival, early and late, in ns. The clock edge is at
# zero for every clock of this design, so the arrival is the latency.
sta::find_timing_cmd 1
set falling {}
foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins] {
  dict set falling [get_full_name $pin] 1
}

proc arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach limit {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $limit]
    if {$path eq "NULL"} {
      return {}
    }
    lappend times [expr {[$path arrival] * 1e9}]
  }
  return $times
}

# Macros hold registers too, and are measured apart below.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set macro_masters [$master getName] 1
    }
  }
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
  set times [expr {[llength $clocks] == 1 ? [arrivals $pin $edge] : {}}]
  puts [format "SINK %s %s %s %s" [expr {[llength $clocks] ? [join $clocks ,] : "-"}] $name $edge [join $times " "]]
}

# MACRO CLOCK PINS
# The database keeps the escapes in a name, so the name matches its own instance alone.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] != 1} {
    puts "MACRO unknown [$inst getName]"
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[get_property $pin direction] ne "input" || ![llength $clocks]} {
      continue
    }
    set times [expr {[llength $clocks] == 1 ? [arrivals $pin rise] : {}}]
    puts [format "MACRO %s %s rise %s" [join $clocks ,] [get_full_name $pin] [join $times " "]]
  }
}
puts "END OF PINS"
