proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {STAGE_DB TIMING_SDC TIMING_MODE TIMING_LIBS PLATFORM_DIR PARASITICS PATH_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_path_classes: $name is not set"
  }
}
set mode $::env(TIMING_MODE)
set db $::env(STAGE_DB)
set parasitics $::env(PARASITICS)
set threshold [env_or PATH_THRESHOLD_NS 1.07]
if {![string is double -strict $threshold]} {
  error "report_path_classes: PATH_THRESHOLD_NS $threshold is no number"
}
set report_file $::env(PATH_REPORT)
set paths_file [env_or PATH_PATHS_REPORT "[file rootname $report_file].rpt"]
if {[string match "*slow*" $::env(TIMING_LIBS)]} {
  set corner_default slow
} elseif {[string match "*fast*" $::env(TIMING_LIBS)]} {
  set corner_default fast
} else {
  set corner_default unknown
}
set corner [env_or TIMING_CORNER $corner_default]
set stage [file rootname [file tail $db]]
set tree_default [expr {[regexp {^[123]_} $stage] ? 0 : 1}]
set tree_built [env_or CLOCK_TREE_BUILT $tree_default]

# Open the report first, so that a folder that cannot be written stops the run at once.
file mkdir [file dirname $report_file]
set out [open $report_file.tmp w]

# DESIGN AT ONE CORNER
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $db
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  default {
    if {![file isfile $parasitics]} {
      error "report_path_classes: PARASITICS $parasitics is neither placement, global_routing, extraction nor a SPEF file"
    }
    read_spef $parasitics
  }
}

# The port delays count from the register at the tree's mean arrival, which the constraints
# choose on the wires known when they are read, as the sign-off reads them.
set ::clock_tree_built $tree_built
read_sdc $::env(TIMING_SDC)

# ENDPOINTS
# The worst path of every timed endpoint in every path group, recovery checks at the RESET_B
# pins (group asynchronous) and clock gate enables included. A pin that ends paths of two
# groups (a crossing bounded by set_max_delay and a path on its own clock) has a line for each;
# the classifier keeps the worst.
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  close $out
  file delete $report_file.tmp
  error "report_path_classes: no setup path was found in $db"
}

proc pin_master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [[[$pin instance] cell] name]
}

# Late arrival, in ns, of the rising edge at the clock pins of a launching instance; the
# latest one when it has several. Empty for a port or an instance without a clock pin.
proc launch_clock {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set worst ""
  foreach clock_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {![sta::is_clock $clock_pin]} {
      continue
    }
    foreach vertex [$clock_pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path eq "NULL" || $path eq ""} {
        continue
      }
      set at [expr {[$path arrival] * 1e9}]
      if {$worst eq "" || $at > $worst} {
        set worst $at
      }
    }
  }
  return $worst
}

# Place of a pin in um: a port's shape centre, an instance pin's mean shape point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || $bterm eq ""} {
      return ""
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return ""
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc manhattan {a b} {
  if {$a eq "" || $b eq ""} {
    return 0.0
  }
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock arrival, in ns, behind the input delay of a path from a port: the last arrival of the
# source clock path of the JSON report (the reference pin of set_input_delay). One report a port.
proc port_launch_clock {start_pin end_pin} {
  set key [get_full_name $start_pin]
  if {[dict exists $::port_launch $key]} {
    return [dict get $::port_launch $key]
  }
  with_output_to_variable text {report_checks -path_delay max -from $start_pin -to $end_pin -format json}
  set launch ""
  # Pin names hold brackets, so the clock path is cut at the key that follows it.
  set from [string first {"source_clock_path"} $text]
  set to [string first {"source_path"} $text]
  if {$from >= 0 && $to > $from} {
    set clock_path [string range $text $from $to]
    set arrivals [regexp -all -inline {"arrival": ([-+0-9.eE]+)} $clock_path]
    if {[llength $arrivals]} {
      set launch [expr {[lindex $arrivals end] * 1e9}]
    }
  }
  dict set ::port_launch $key $launch
  return $launch
}
set port_launch {}

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.4f $value]
}

puts $out "# report_path_classes raw endpoint list"
puts $out "# database $db"
puts $out "# mode $mode"
puts $out "# corner $corner"
puts $out "# constraints $::env(TIMING_SDC)"
puts $out "# parasitics $parasitics"
puts $out "# clock_tree_built $tree_built"
puts $out "# threshold_ns $threshold"
puts $out [format "# setup_wns_ns %.4f" $wns]
puts $out "# endpoints [llength $ends]"

set below 0
set worst ""
foreach end $ends {
  set slack [expr {[$end slack] * 1e9}]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < $threshold} {
    incr below
  }

  # Data path: a cell arc joins two pins of one instance, a wire the driver to a load.
  set points [get_property $end points]
  set previous ""
  set previous_xy ""
  set span 0.0
  set previous_inst ""
  set previous_at 0.0
  set cell_delay 0.0
  set wire_delay 0.0
  set worst_wire 0.0
  set stages 0
  set buffers 0
  set buffer_delay 0.0
  set pad_delay 0.0
  set inverters 0
  set kinds {}
  foreach point $points {
    set pin [get_property $point pin]
    set at [expr {[$point arrival] * 1e9}]
    set inst [expr {[$pin is_top_level_port] ? "" : [$pin instance]}]
    set xy [pin_xy $pin]
    if {$previous ne ""} {
      if {$inst ne "" && $inst eq $previous_inst} {
        set cell_delay [expr {$cell_delay + $at - $previous_at}]
        incr stages
        set master [[$inst cell] name]
        if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
          incr buffers
          set buffer_delay [expr {$buffer_delay + $at - $previous_at}]
          # Kind of buffer from the name the step gave it: hold, rebuffer, fanout, clkbuf, ...;
          # a delay cell is marked, and with the hold buffers it counts as hold padding.
          set kind other
          regexp {^[A-Za-z]+(_slew)?} [lindex [split [get_full_name $inst] .] end] kind
          set delay_cell [regexp {^sg13g2_dly} $master]
          if {$delay_cell || $kind eq "hold"} {
            set pad_delay [expr {$pad_delay + $at - $previous_at}]
          }
          if {$delay_cell} {
            append kind /dly
          }
          dict incr kinds $kind
        } elseif {[regexp {^sg13g2_inv} $master]} {
          incr inverters
        }
      } else {
        set wire [expr {$at - $previous_at}]
        set wire_delay [expr {$wire_delay + $wire}]
        set span [expr {$span + [manhattan $previous_xy $xy]}]
        if {$wire > $worst_wire} {
          set worst_wire $wire
        }
      }
    }
    set previous $pin
    set previous_xy $xy
    set previous_inst $inst
    set previous_at $at
  }
  set start_at [expr {[[lindex $points 0] arrival] * 1e9}]
  # A set_max_delay here is -ignore_clock_latency: its arrivals leave the launch latency out.
  # From a port, clk_to_q is the input delay with the driver's delay into the port.
  if {[$end is_path_delay]} {
    set launch ""
  } elseif {[$start_pin is_top_level_port]} {
    set launch [port_launch_clock $start_pin $end_pin]
  } else {
    set launch [launch_clock $start_pin]
  }
  set clock_to_q [expr {$launch eq "" ? "" : $start_at - $launch}]

  # Capture side: clock latency at the capturing pin, reconvergence credit, the check's own
  # margin (setup or recovery time, or the output delay); the rest of the gap is uncertainty.
  set capture [expr {[$end target_clk_delay] * 1e9}]
  set crpr [expr {[$end crpr] * 1e9}]
  set margin [expr {[$end margin] * 1e9}]
  set required [expr {[$end required] * 1e9}]
  set arrival [expr {[$end arrival] * 1e9}]
  if {[$end is_path_delay]} {
    set uncertainty ""
  } else {
    set uncertainty [expr {[$end target_clk_arrival] * 1e9 + $crpr - $margin - $required}]
  }
  set kind_list [join [lmap {kind count} $kinds { string cat $kind : $count }] ,]
  if {$kind_list eq ""} {
    set kind_list -
  }

  set fields [list PATH \
    slack=[format %.4f $slack] \
    group=[$end path_group_name] \
    role=[$end check_role] \
    start=[get_full_name $start_pin] \
    start_cell=[pin_master $start_pin] \
    end=[get_full_name $end_pin] \
    end_cell=[pin_master $end_pin] \
    arrival=[ns $arrival] \
    required=[ns $required] \
    launch_clk=[ns $launch] \
    start_at=[ns $start_at] \
    clk_to_q=[ns $clock_to_q] \
    cells=[ns $cell_delay] \
    wires=[ns $wire_delay] \
    worst_wire=[ns $worst_wire] \
    span_um=[format %.1f $span] \
    reach_um=[format %.1f [manhattan [pin_xy $start_pin] [pin_xy $end_pin]]] \
    stages=$stages \
    buffers=$buffers \
    inverters=$inverters \
    buffer_kinds=$kind_list \
    buffer_ns=[ns $buffer_delay] \
    pad_ns=[ns $pad_delay] \
    capture_clk=[ns $capture] \
    crpr=[ns $crpr] \
    uncertainty=[ns $uncertainty] \
    margin=[ns $margin]]
  puts $out [join $fields "\t"]
}
close $out
file rename -force $report_file.tmp $report_file
if {![file isfile $report_file] || [file size $report_file] == 0} {
  error "report_path_classes: $report_file was not written"
}

# PATHS UNDER THE THRESHOLD, IN FULL
# report_checks takes its slack limit in the design's time unit, ns here.
report_checks -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max $threshold \
  -fields {slew cap fanout input_pins} -digits 3 > $paths_file
if {![file isfile $paths_file]} {
  error "report_path_classes: $paths_file was not written"
}

puts [format "PATHS stage %s mode %s corner %s parasitics %s endpoints %d below_%s_ns %d worst_ns %.3f setup_wns_ns %.3f" \
  $stage $mode $corner $parasitics [llength $ends] $threshold $below $worst $wns]
puts "wrote $report_file"
puts "wrote $paths_file"
