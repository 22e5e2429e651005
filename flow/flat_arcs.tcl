# FLAT ARCS
# The arcs that a timing model of the block must hold, timed flat on the final layout with one
# corner's Liberty and extraction and one mode's constraints, read as flow/write_timing_view.tcl
# reads them. scripts/compare_models.py holds each model to the table written here.
#
# Environment: FLAT_LIBS, FLAT_DB, FLAT_SPEF, FLAT_SDC, FLAT_TABLE, and FLAT_MODE and FLAT_CORNER
# as labels for the table's head.
#
# The figures are those of the boundary as a chip sees it: an input arrives at its port on the
# edge of its clock at the clock port, with no input slew (the models carry no driving cell), and
# an output drives the load of the mode's constraints. The block's clock uncertainty is left out
# of the port arcs, since the chip adds its own; the least period keeps it, since it is the
# block's own reg-to-reg timing as signed off.
#
# Rows, all times in ns:
#   setup|hold  PORT CLOCK EDGE RF VALUE ENDPOINT    constraint of data edge RF at PORT against
#                                                    the EDGE edge of CLOCK at its port (the worst
#                                                    path; recovery and removal count here too)
#   setup_path_delay|hold_path_delay                 the same for the ends of set_max_delay or
#                                                    set_min_delay, against the bound
#   setup_unclocked|hold_unclocked  PORT - - RF VALUE ENDPOINT
#                                                    delay to a bound's end that no clock captures
#   clock_to_output_max|min  PORT CLOCK EDGE RF VALUE LOAD STARTCLOCKPIN
#                                                    latest and earliest arrival of edge RF at
#                                                    PORT after the EDGE edge at the clock port,
#                                                    with LOAD pF outside the block
#   combinational_max  TO FROM - RF VALUE            input port to output port, no clock
#   clock_tree_min|max  CLOCK CLOCK - RF VALUE PIN   earliest (early) and latest (late) arrival of
#                                                    the port's RF edge at a register or macro
#                                                    clock pin
#   min_pulse_width  CLOCK CLOCK - high|low VALUE PIN  shortest pulse at the port that every clock
#                                                    pin's own pulse width check still meets
#   minimum_period  CLOCK CLOCK - - VALUE -          least period of the block's own paths
#   no_arc  PORT - - - - -                           a signal port with no arc of any kind
#   slew  PORT - - - VALUE -                         the transition at an input port (must be 0)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
read_spef $::env(FLAT_SPEF)

# PORT DELAYS OF THE CONSTRAINTS
# The clock of each port delay is recorded as the constraints set it; the delay itself and its
# reference pin are replaced below by an arrival on the edge at the clock port.
namespace eval ::flat {
  variable input_clocks {}
  variable output_clocks {}
  variable loads {}
}
proc ::flat::record {kind arguments} {
  set clock ""
  set edge rise
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word eq "-clock"} {
      incr i
      set clock [get_name [lindex [get_clocks [lindex $arguments $i]] 0]]
    } elseif {$word eq "-reference_pin"} {
      incr i
    } elseif {$word eq "-clock_fall"} {
      set edge fall
    }
  }
  if {$clock eq ""} {
    error "flat_arcs: $kind without -clock: $arguments"
  }
  foreach object [lindex $arguments end] {
    foreach port [get_ports -quiet [get_full_name $object]] {
      dict lappend ::flat::$kind [get_full_name $port] [list $clock $edge]
    }
  }
}
rename set_input_delay ::flat::set_input_delay
rename set_output_delay ::flat::set_output_delay
proc set_input_delay {args} {
  ::flat::record input_clocks $args
  ::flat::set_input_delay {*}$args
}
proc set_output_delay {args} {
  ::flat::record output_clocks $args
  ::flat::set_output_delay {*}$args
}

# As flow/write_timing_view.tcl reads them: the tree is built, and the boundary constraints leave
# out the input driver.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(FLAT_SDC)
rename set_input_delay {}
rename set_output_delay {}
rename ::flat::set_input_delay set_input_delay
rename ::flat::set_output_delay set_output_delay

set out [open $::env(FLAT_TABLE) w]
puts $out "# flat arcs of gavelo_bin, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER) (flow/flat_arcs.tcl)"
puts $out "# db $::env(FLAT_DB)"
puts $out "# spef $::env(FLAT_SPEF)"
puts $out "# sdc $::env(FLAT_SDC)"
puts $out "# libs $::env(FLAT_LIBS)"
puts $out "# kind port related edge rf value detail"
proc row {args} {
  puts $::out [join $args " "]
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [$clock sources]
  if {[llength $sources] != 1} {
    error "flat_arcs: clock $name has [llength $sources] sources"
  }
  dict set clock_ports $name [get_full_name [lindex $sources 0]]
  if {[lindex [$clock waveform] 0] != 0} {
    error "flat_arcs: clock $name does not rise at 0"
  }
}
proc clock_port {name} {
  dict get $::clock_ports $name
}
proc edge_time {clock edge} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  expr {$edge eq "rise" ? [lindex $waveform 0] : [lindex $waveform 1]}
}

# CLOCK ARCS
# The least period is the block's own, before the uncertainty is taken off.
foreach name [dict keys $clock_ports] {
  set clock [lindex [get_clocks $name] 0]
  row minimum_period [clock_port $name] [clock_port $name] - - [ns [sta::find_clk_min_period $clock 0]] -
}

# Pulse width: each clock pin's check, with its slack at the port's own pulse of half a period.
# The pulse that the port needs is the pin's required width less what its path adds to it.
with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 6}
set widths {}
foreach block [split [string map [list "\nPin: " "\x01"] "\n$text"] "\x01"] {
  if {![regexp {^(\S+)} $block -> pin]} continue
  if {![regexp {clock (\S+) \((rise|fall) edge\)} $block -> clock open]} continue
  if {![regexp {([-\d.]+)\s+required pulse width \((high|low)\)} $block -> required level]} continue
  if {![regexp {([-\d.]+)\s+actual pulse width} $block -> actual]} continue
  if {![dict exists $clock_ports $clock]} continue
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set period [expr {[[lindex [get_clocks $clock] 0] period] * 1e9}]
  set high [expr {([lindex $waveform 1] - [lindex $waveform 0]) * 1e9}]
  set pulse [expr {$level eq "high" ? $high : $period - $high}]
  set need [expr {$required - ($actual - $pulse)}]
  set key [list $clock $level]
  if {![dict exists $widths $key] || $need > [lindex [dict get $widths $key] 0]} {
    dict set widths $key [list $need $pin]
  }
}
dict for {key found} $widths {
  lassign $key clock level
  row min_pulse_width [clock_port $clock] [clock_port $clock] - $level [format %.6f [lindex $found 0]] [lindex $found 1]
}

# Clock tree: the arrival of each port edge at every register and macro clock pin.
proc arrivals {pin} {
  # {{clock edge} {rf early late} ...} from report_arrival; --- where no arrival is.
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) (\^|v)\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> clock mark rise_early rise_late fall_early fall_late]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    foreach rf {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {$early eq "---" || $late eq "---"} continue
      dict lappend found [list $clock $edge] [list $rf $early $late]
    }
  }
  return $found
}
set tree {}
foreach pin [all_registers -clock_pins] {
  dict for {key values} [arrivals $pin] {
    lassign $key clock edge
    foreach value $values {
      lassign $value rf early late
      foreach {bound time better} [list min $early < max $late >] {
        set slot [list $clock $edge $bound]
        if {![dict exists $tree $slot] || [expr "$time $better [lindex [dict get $tree $slot] 0]"]} {
          dict set tree $slot [list $time [get_full_name $pin]]
        }
      }
    }
  }
}
dict for {slot found} $tree {
  lassign $slot clock edge bound
  if {![dict exists $clock_ports $clock]} continue
  set base [expr {[edge_time $clock $edge] * 1e9}]
  row clock_tree_$bound [clock_port $clock] [clock_port $clock] - $edge [format %.6f [expr {[lindex $found 0] - $base}]] [lindex $found 1]
}

# PORT ARCS
# The uncertainty is the chip's to add to these arcs.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni [dict values $clock_ports]} {
    lappend inputs $name
  }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]
set has_arc {}

# Each input arrives at 0 on the edge of each clock that the constraints name for it, without
# reference pin, so that its arrival counts from the clock's port.
foreach name $inputs {
  if {![dict exists $::flat::input_clocks $name]} continue
  foreach clock_edge [lsort -unique [dict get $::flat::input_clocks $name]] {
    lassign $clock_edge clock edge
    unset_input_delay -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $name]
  }
}
foreach name $outputs {
  if {![dict exists $::flat::output_clocks $name]} continue
  foreach clock_edge [lsort -unique [dict get $::flat::output_clocks $name]] {
    lassign $clock_edge clock edge
    unset_output_delay -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $name]
  }
}
foreach name $inputs {
  if {![dict exists $::flat::input_clocks $name]} continue
  foreach clock_edge [lsort -unique [dict get $::flat::input_clocks $name]] {
    lassign $clock_edge clock edge
    set_input_delay 0 -add_delay -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $name]
  }
}
foreach name $outputs {
  if {![dict exists $::flat::output_clocks $name]} continue
  foreach clock_edge [lsort -unique [dict get $::flat::output_clocks $name]] {
    lassign $clock_edge clock edge
    set_output_delay 0 -add_delay -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $name]
  }
}

# The transition at each input port, clock ports too, where the model's tables are read.
foreach port [all_inputs] {
  row slew [get_full_name $port] - - - [format %.6f [get_property $port slew_max]] -
}

# Setup and hold: the worst path of each data edge from the port to each clock that captures it.
# The constraint is what the slack leaves of the time between the launch edge and the capture
# edge. Ends of a set_max_delay or set_min_delay are listed apart (kind_path_delay, the value
# against the bound), since a bound that ignores clock latency is no check against the clock
# port; ends at a pin that no clock captures, such as a mux input that a constant of the mode
# cuts off, are listed as unclocked.
foreach name $inputs {
  foreach rf {rise fall} {
    foreach {delay kind} {max setup min hold} {
      set worst {}
      foreach end [find_timing_paths -path_delay $delay -${rf}_from [get_ports $name] -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$end pin]]
        set points [get_property $end points]
        set launch [[lindex $points 0] arrival]
        if {$endpoint in $outputs} {
          if {$kind eq "setup"} {
            set to_rf [expr {[[lindex $points end] edge] eq "^" ? "rise" : "fall"}]
            set key [list combinational_max $endpoint $name - $to_rf]
            set value [expr {[$end data_arrival_time] - $launch}]
            if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
              dict set worst $key [list $value $rf]
            }
          }
          continue
        }
        set clock [$end endpoint_clock]
        set slack [$end slack]
        if {$clock eq "NULL"} {
          set key [list ${kind}_unclocked $name - - $rf]
          set value [expr {[$end data_arrival_time] - $launch}]
        } else {
          set capture [get_name $clock]
          set capture_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set target [$end target_clk_time]
          if {$kind eq "setup"} {
            set value [expr {($target - $launch) - $slack}]
          } else {
            set value [expr {($launch - $target) - $slack}]
          }
          set key [list $kind $name [clock_port $capture] $capture_edge $rf]
          if {[$end is_path_delay]} {
            set key [list ${kind}_path_delay $name [clock_port $capture] $capture_edge $rf]
          }
        }
        set detail $endpoint
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value $detail]
        }
      }
      dict for {key found} $worst {
        row {*}$key [ns [lindex $found 0]] [lindex $found 1]
        dict set has_arc [lindex $key 1] 1
        dict set has_arc [lindex $key 2] 1
      }
    }
  }
}

# Clock to output: with no input delay left, every arrival at an output comes from a register
# or a macro, counted from the edge at the clock port; early and late as the derates give them.
foreach name $inputs {
  if {![dict exists $::flat::input_clocks $name]} continue
  foreach clock_edge [lsort -unique [dict get $::flat::input_clocks $name]] {
    lassign $clock_edge clock edge
    unset_input_delay -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $name]
  }
}
foreach name $outputs {
  set load [format %.6f [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e12}]]
  dict for {key values} [arrivals [get_ports $name]] {
    lassign $key clock edge
    if {![dict exists $clock_ports $clock]} continue
    foreach value $values {
      lassign $value rf early late
      set base [expr {[edge_time $clock $edge] * 1e9}]
      row clock_to_output_max $name [clock_port $clock] $edge $rf [format %.6f [expr {$late - $base}]] $load
      row clock_to_output_min $name [clock_port $clock] $edge $rf [format %.6f [expr {$early - $base}]] $load
      dict set has_arc $name 1
    }
  }
}

foreach name [concat $inputs $outputs] {
  if {![dict exists $has_arc $name]} {
    row no_arc $name - - - - -
  }
}
close $out
puts "flat_arcs: wrote $::env(FLAT_TABLE)"
