read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set report [open $::env(REPORT_FILE) w]

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / $::layout_units}]
}
set ::layout_units $units

# AREA BY KIND
set kinds {logic 0 spare 0 decap 0 fill 0 macro 0}
set counts {logic 0 spare 0 decap 0 fill 0 macro 0}
set spare_groups {}
set logic_centers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^sg13g2_decap_} $master_name]} {
    set kind decap
  } elseif {[regexp {^sg13g2_fill_} $master_name]} {
    set kind fill
  } elseif {[regexp {^spare_([0-9]+)_} $name -> group]} {
    set kind spare
    lassign [$inst getLocation] x y
    dict lappend spare_groups $group [list $x $y]
  } else {
    set kind logic
    set box [$inst getBBox]
    lappend logic_centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set kinds $kind [expr {[dict get $kinds $kind] + [area_of $inst]}]
  dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units}]
set die [$block getDieArea]
set cell_area [expr {[dict get $kinds logic] + [dict get $kinds spare]}]
set free_area [expr {[dict get $kinds decap] + [dict get $kinds fill]}]
puts $report [format "die_um %.2f x %.2f" [expr {[$die dx] / sqrt($units)}] [expr {[$die dy] / sqrt($units)}]]
puts $report [format "core_um %.2f x %.2f" [expr {[$core dx] / sqrt($units)}] [expr {[$core dy] / sqrt($units)}]]
dict for {kind area} $kinds {
  puts $report [format "%s_cells %d area_um2 %.0f" $kind [dict get $counts $kind] $area]
}
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + [dict get $kinds macro]) / $core_area}]]
puts $report [format "decap_share_of_free_pct %.1f" [expr {100.0 * [dict get $kinds decap] / $free_area}]]
puts $report [format "spare_share_of_cell_area_pct %.2f" [expr {100.0 * [dict get $kinds spare] / $cell_area}]]

# SPARE MAP AND REACH
# Each group stands at the mean of its cells' places. The reach is the largest distance
# from any logic cell to the nearest group.
set centers {}
set map [open $::env(SPARE_MAP) w]
puts $map "# group x_um y_um cells"
dict for {group places} $spare_groups {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set center [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  lappend centers $center
  puts $map [format "spare_%d %.2f %.2f %d" $group [expr {[lindex $center 0] / sqrt($units)}] \
    [expr {[lindex $center 1] / sqrt($units)}] [llength $places]]
}
close $map
set worst 0
foreach cell $logic_centers {
  lassign $cell x y
  set nearest ""
  foreach center $centers {
    set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
}
puts $report [format "spare_groups %d farthest_cell_um %.1f" [llength $centers] [expr {$worst / sqrt($units)}]]

# HOLD CELLS AT THE MACRO INPUTS
# Buffers and delay cells between a macro input and the flop that launches it; those
# that hold repair added carry its names (holdN).
set hold_cells {}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        break
      }
      dict set hold_cells [$driver getName] 1
      if {[regexp {^hold[0-9]+$} [$driver getName]]} {
        dict set repair_cells [$driver getName] 1
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
set all_hold 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr all_hold
  }
}
puts $report "macro_input_buffers [dict size $hold_cells] macro_input_hold_cells [dict size $repair_cells] hold_cells $all_hold"

# CLOCK NET FANOUT
set worst_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]] - 1)}]
}
puts $report "clock_net_fanout_max $worst_fanout"
close $report
