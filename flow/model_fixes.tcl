# STAND-IN FOR THREE GAPS OF write_timing_model
# Sourced by flow/write_timing_view.tcl. The layout tool's write_timing_model writes
#  - its delay arcs, clock-to-output (rising_edge, the early ones with an sdf_cond) and the clock
#    tree paths, without the derates of set_timing_derate, while its setup and hold arcs carry
#    them. Flat timing of the same paths is 5% later (late) and 5% earlier (early).
#  - its min_pulse_width without the clock reconvergence credit that the flat pulse width check
#    of the same pin gives, up to 0.29 ns more than the flat check needs.
#  - setup arcs for ports bounded by set_max_delay -ignore_clock_latency alone (see below).
# Each delay is a sum of cell and wire delays that the derate multiplies alike, and transitions
# are not derated, so scaling a delay table by its derate gives the derated delays exactly. The
# pulse width table is moved by the credit that the session's own check gives at the port's
# transition of the session (none: the models carry no driving cell), where the tool's value is
# first held to the uncredited need of the same check.

namespace eval ::model_fixes {
  variable derates {}
}

# DERATES
proc ::model_fixes::record_derates {} {
  rename ::set_timing_derate ::model_fixes::set_timing_derate_cmd
  proc ::set_timing_derate {args} {
    ::model_fixes::note_derate $args
    ::model_fixes::set_timing_derate_cmd {*}$args
  }
}

proc ::model_fixes::stop_recording {} {
  rename ::set_timing_derate {}
  rename ::model_fixes::set_timing_derate_cmd ::set_timing_derate
}

proc ::model_fixes::note_derate {arguments} {
  variable derates
  set sides {}
  set kinds {}
  set rest {}
  foreach word $arguments {
    switch -- $word {
      -early { lappend sides early }
      -late { lappend sides late }
      -cell_delay { lappend kinds cell }
      -net_delay { lappend kinds net }
      -cell_check { lappend kinds check }
      -rise - -fall - -clock - -data - -static - -dynamic - -increment {
        error "model_fixes: set_timing_derate $word: a derate that differs by edge, path kind or object cannot scale a model table"
      }
      default { lappend rest $word }
    }
  }
  if {[llength $rest] != 1} {
    error "model_fixes: set_timing_derate $arguments: a derate on objects cannot scale a model table"
  }
  if {$sides eq ""} { set sides {early late} }
  if {$kinds eq ""} { set kinds {cell net check} }
  foreach side $sides {
    foreach kind $kinds {
      dict set derates $side $kind [lindex $rest 0]
    }
  }
}

# {early factor late factor}: the one derate of the cell and wire delays on each side.
proc ::model_fixes::delay_derates {} {
  variable derates
  set factors {}
  foreach side {early late} {
    set cell 1.0
    set net 1.0
    if {[dict exists $derates $side cell]} { set cell [dict get $derates $side cell] }
    if {[dict exists $derates $side net]} { set net [dict get $derates $side net] }
    if {$cell != $net} {
      error "model_fixes: $side cell derate $cell and net derate $net differ, so no one factor scales a path"
    }
    dict set factors $side $cell
  }
  return $factors
}

# PULSE WIDTH
# {clock level} -> {credited uncredited}: the shortest pulse at the clock port that every clock
# pin's own check meets, with and without the clock reconvergence credit of the check.
proc ::model_fixes::pulse_needs {} {
  with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 6}
  set needs {}
  foreach block [split [string map [list "\nPin: " "\x01"] "\n$text"] "\x01"] {
    if {![regexp {clock (\S+) \((rise|fall) edge\)} $block -> clock open]} continue
    if {![regexp {\n\s*([-\d.]+)\s+required pulse width \((high|low)\)} $block -> required level]} continue
    if {![regexp {\n\s*([-\d.]+)\s+actual pulse width} $block -> actual]} continue
    set credit 0.0
    regexp {\n\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $block -> credit
    set object [lindex [get_clocks $clock] 0]
    set waveform [$object waveform]
    set high [expr {([lindex $waveform 1] - [lindex $waveform 0]) * 1e9}]
    set pulse [expr {$level eq "high" ? $high : [$object period] * 1e9 - $high}]
    set credited [expr {$required - $actual + $pulse}]
    set uncredited [expr {$credited + $credit}]
    set key [list $clock $level]
    if {[dict exists $needs $key]} {
      lassign [dict get $needs $key] best_credited best_uncredited
      set credited [expr {max($credited, $best_credited)}]
      set uncredited [expr {max($uncredited, $best_uncredited)}]
    }
    dict set needs $key [list $credited $uncredited]
  }
  return $needs
}

# BOUNDS THAT IGNORE CLOCK LATENCY
# {port clock_port kind}: setup (or hold) arcs that the tool writes for a port whose every path to
# the clock's registers ends at a bound of set_max_delay (set_min_delay) rather than at a check
# against the clock. The tool times such a bound as a check at the register, clock latency and
# all, so its arc for the resets in func mode is short of the bound by the clock insertion (2.5 ns
# on pix_rst_n at the slow corner of L12). No arc can hold a bound that ignores clock latency, so
# the arc is taken out, and the chip bounds the port itself (scripts/compare_models.py lists the
# delay inside the block).
proc ::model_fixes::bound_only_arcs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      dict set clock_ports [get_name $clock] [get_full_name $source]
    }
  }
  set drop {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in [dict values $clock_ports]} continue
    foreach {delay kind} {max setup min hold} {
      set ends {}
      foreach end [find_timing_paths -path_delay $delay -from $port -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [$end endpoint_clock]
        if {$clock eq "NULL"} continue
        dict lappend ends [dict get $clock_ports [get_name $clock]] [$end is_path_delay]
      }
      dict for {clock_port bounds} $ends {
        if {0 ni $bounds} {
          lappend drop [list $name $clock_port $kind]
        }
      }
    }
  }
  return $drop
}

# MODEL
proc ::model_fixes::map_numbers {line script} {
  # The line with each number inside its quotes replaced by [script number].
  set result ""
  set rest $line
  while {[regexp -indices {"([^"]*)"} $rest -> inside]} {
    lassign $inside from to
    append result [string range $rest 0 [expr {$from - 1}]]
    set numbers [lmap number [split [string range $rest $from $to] ","] {
      if {![string is double -strict [string trim $number]]} {
        error "model_fixes: '$number' in '$line' is not a number"
      }
      {*}$script [string trim $number]
    }]
    append result [join $numbers ","]
    set rest [string range $rest [expr {$to + 1}] end]
  }
  append result $rest
}

proc ::model_fixes::scale {factor number} {
  format %.5f [expr {$number * $factor}]
}

proc ::model_fixes::shift {offset number} {
  format %.5f [expr {$number - $offset}]
}

proc ::model_fixes::fix_model {path} {
  set factors [delay_derates]
  set needs [pulse_needs]
  set drop [bound_only_arcs]
  set pin ""
  set clock_of_port {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
  }

  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set out {}
  set counts {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr index
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin
      lappend out $line
      continue
    }
    # One timing group, to its closing brace.
    set group [list $line]
    set depth 1
    while {$depth > 0} {
      if {$index >= [llength $lines]} {
        error "model_fixes: $path ends inside a timing group"
      }
      set line [lindex $lines $index]
      incr index
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      lappend group $line
    }
    set text [join $group "\n"]
    if {![regexp {timing_type\s*:\s*"?(\w+)"?} $text -> type]} {
      error "model_fixes: a timing group without timing_type in $path"
    }
    set early [regexp {sdf_cond\s*:} $text]
    set tables {}
    switch -- $type {
      rising_edge - falling_edge {
        set side [expr {$early ? "early" : "late"}]
        set script [list ::model_fixes::scale [dict get $factors $side]]
        set tables {cell_rise cell_fall}
      }
      min_clock_tree_path {
        set side early
        set script [list ::model_fixes::scale [dict get $factors early]]
        set tables {cell_rise cell_fall}
      }
      max_clock_tree_path {
        set side late
        set script [list ::model_fixes::scale [dict get $factors late]]
        set tables {cell_rise cell_fall}
      }
      min_pulse_width {
        if {![regexp {related_pin\s*:\s*"([^"]+)"} $text -> port] || ![dict exists $clock_of_port $port]} {
          error "model_fixes: min_pulse_width without a clock port in $path"
        }
        set clock [dict get $clock_of_port $port]
        set side pulse
        set tables {rise_constraint fall_constraint}
      }
      setup_rising - setup_falling - hold_rising - hold_falling - recovery_rising - recovery_falling -
      removal_rising - removal_falling {
        regexp {related_pin\s*:\s*"([^"]+)"} $text -> related
        set kind [expr {[regexp {^(setup|recovery)} $type] ? "setup" : "hold"}]
        if {[list $pin $related $kind] in $drop} {
          dict incr counts "$type taken out (a bound that ignores clock latency)"
          puts "model_fixes: $type of $pin against $related taken out: its paths end at bounds of set_max_delay or set_min_delay alone"
          continue
        }
        lappend out {*}$group
        dict incr counts "$type kept"
        continue
      }
      minimum_period {
        lappend out {*}$group
        dict incr counts "$type kept"
        continue
      }
      default {
        error "model_fixes: timing_type $type in $path is not one the stand-in knows"
      }
    }
    set table ""
    foreach line $group {
      if {[regexp {^\s*(\w+)\s*\(} $line -> name] && $name ne "values"} {
        set table $name
      }
      if {$table in $tables && [regexp {"} $line]} {
        if {$side eq "pulse"} {
          set level [expr {$table eq "rise_constraint" ? "high" : "low"}]
          if {![dict exists $needs [list $clock $level]]} {
            error "model_fixes: the session has no $level pulse width check on $clock"
          }
          lassign [dict get $needs [list $clock $level]] credited uncredited
          if {[regexp {values\s*\(\s*"\s*([-\d.eE+]+)} $line -> first] && abs($first - $uncredited) > 0.0015} {
            error "model_fixes: the tool's $level pulse width on $clock at no input transition is $first, the uncredited check needs $uncredited"
          }
          set line [map_numbers $line [list ::model_fixes::shift [expr {$uncredited - $credited}]]]
        } else {
          set line [map_numbers $line $script]
        }
      }
      lappend out $line
    }
    dict incr counts "$type [expr {$side eq "pulse" ? "credited" : "scaled $side"}]"
  }
  set first [lsearch -regexp $out {^library\s*\(}]
  if {$first < 0} {
    error "model_fixes: no library group in $path"
  }
  set note "  /* flow/model_fixes.tcl: delay arcs scaled by the derates (early [dict get $factors early], late [dict get $factors late]); min_pulse_width with the clock reconvergence credit; [llength $drop] arcs of bounds that ignore clock latency taken out. */"
  set out [linsert $out [expr {$first + 1}] $note]
  set stream [open $path w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  dict for {what count} $counts {
    puts "model_fixes: $count timing groups $what"
  }
}
