# SPARE CELL GROUPS
# Each group holds two scan flops, a clock gate and eight gates, every input tied. The
# flops take the pixel clock, so a later metal change finds them on the tree, and the
# clock gate is tied off. Groups stand on a grid over the standard-cell area. A point
# on a macro or its halo moves to the nearest free place, and a group is added wherever
# a cell stays more than the reach from every group. With SPARE_APB_FLOPS set, the groups
# near the register block also hold that many scan flops on the register block's clock.
# SPARE_FLOP_CLOCK takes the pixel clock's spare flops off the live tree: 'tied' ties their
# clock pins low, and 'gated' hangs them on the group's clock gate, whose enable stays tied
# low. A metal change then moves the clock pin to a leaf net of the tree, or ties the
# gate's enable high.
set block [ord::get_db_block]
set db [ord::get_db]
set pitch [ord::microns_to_dbu 175.0]
set reach [ord::microns_to_dbu 140.0]
set halo [ord::microns_to_dbu 20.0]

set group_cells {
  flop0 sg13g2_sdfrbpq_1
  flop1 sg13g2_sdfrbpq_1
  gate sg13g2_slgcp_1
  nand sg13g2_nand2_2
  nor sg13g2_nor2_2
  inv sg13g2_inv_4
  buf sg13g2_buf_4
  mux sg13g2_mux2_2
  aoi sg13g2_a21oi_2
  xor sg13g2_xor2_1
  and sg13g2_and2_2
}

# Pins held high. Every other input is held low, with at most eight pins on a tie cell.
set high_pins {RESET_B}
set tie_fanout 8

# FREE AREA
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc blocked_by {x y} {
  foreach box $::spare_blocked {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return ""
}

# Nearest point outside every macro box, or the point itself if it is free.
proc free_point {x y} {
  set box [blocked_by $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x1 y1 x2 y2
  set step [ord::microns_to_dbu 10.0]
  set best ""
  foreach candidate [list [list [expr {$x1 - $step}] $y] [list [expr {$x2 + $step}] $y] \
      [list $x [expr {$y1 - $step}]] [list $x [expr {$y2 + $step}]]] {
    lassign $candidate cx cy
    if {$cx < $::spare_core_x1 || $cx > $::spare_core_x2 || $cy < $::spare_core_y1 || $cy > $::spare_core_y2} {
      continue
    }
    if {[blocked_by $cx $cy] ne ""} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [lrange $best 1 2]
}

set ::spare_blocked $blocked
set ::spare_core_x1 [$core xMin]
set ::spare_core_y1 [$core yMin]
set ::spare_core_x2 [$core xMax]
set ::spare_core_y2 [$core yMax]

# GRID
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set point [free_point [expr {[$core xMin] + ($column * 2 + 1) * $step_x / 2}] \
      [expr {[$core yMin] + ($row * 2 + 1) * $step_y / 2}]]
    if {$point ne ""} {
      lappend points $point
    }
  }
}

# Points that moved onto the same free place count once.
set merged {}
set close [ord::microns_to_dbu 40.0]
foreach point $points {
  lassign $point x y
  set keep 1
  foreach other $merged {
    if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $close} {
      set keep 0
      break
    }
  }
  if {$keep} {
    lappend merged $point
  }
}
set points $merged

# COVERAGE
# Cells farther than the reach from every point get a point of their own, the worst first.
set centers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set nearest {}
foreach center $centers {
  lassign $center x y
  set best ""
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  lappend nearest $best
}
while {1} {
  set worst_distance 0
  set worst -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst $index
    }
    incr index
  }
  if {$worst_distance <= $reach} {
    break
  }
  set added [lindex $centers $worst]
  lappend points $added
  lassign $added px py
  set updated {}
  foreach center $centers distance $nearest {
    set new_distance [expr {hypot($px - [lindex $center 0], $py - [lindex $center 1])}]
    lappend updated [expr {min($distance, $new_distance)}]
  }
  set nearest $updated
}

# APB FLOPS
set apb_flops 0
if {[info exists ::env(SPARE_APB_FLOPS)] && $::env(SPARE_APB_FLOPS) ne ""} {
  if {![regexp {^[0-9]+$} $::env(SPARE_APB_FLOPS)]} {
    utl::error FLW 962 "SPARE_APB_FLOPS must be a whole number, not '$::env(SPARE_APB_FLOPS)'"
  }
  scan $::env(SPARE_APB_FLOPS) %d apb_flops
}
set apb_groups {}
set apb_cells {}
if {$apb_flops > 0} {
  for {set index 0} {$index < $apb_flops} {incr index} {
    lappend apb_cells apb_flop$index sg13g2_sdfrbpq_1
  }

  # The clock is the net that most register block flops take, other than the pixel clock.
  # It is read behind the clock mux, so the flops follow the block's registers in every mode.
  set pixel_clock [[$block findBTerm pix_clk] getNet]
  set register_clocks {}
  set register_box ""
  foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {$register_box eq ""} {
      set register_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $register_box x1 y1 x2 y2
    set register_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"
          && [$iterm getNet] ne $pixel_clock} {
        dict incr register_clocks [$iterm getNet]
      }
    }
  }
  set apb_clock_net ""
  set register_flops 0
  dict for {net count} $register_clocks {
    if {$count > $register_flops} {
      set apb_clock_net $net
      set register_flops $count
    }
  }
  if {$apb_clock_net eq ""} {
    utl::error FLW 963 "SPARE_APB_FLOPS is $apb_flops, but no u_regs flop has a clock other than pix_clk"
  }

  # Coverage puts a point within the reach of every cell, so taking each point within the
  # reach of the register block's box gives every u_regs cell a group with APB flops. The
  # two nearest points count whatever their distance.
  lassign $register_box x1 y1 x2 y2
  set ranked {}
  set group 0
  foreach point $points {
    lassign $point x y
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    lappend ranked [list $group [expr {hypot($dx, $dy)}]]
    incr group
  }
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set distances {}
  foreach entry [lsort -real -index 1 $ranked] {
    lassign $entry group distance
    if {$distance <= $reach || [llength $apb_groups] < 2} {
      lappend apb_groups $group
      lappend distances [format "%d at %.0f um" $group [expr {$distance / $microns}]]
    }
  }
  utl::info FLW 961 [format "spare APB flops: %d a group on %s (clock of %d u_regs flops), u_regs box (%.0f %.0f) (%.0f %.0f) um, groups %s" \
    $apb_flops [$apb_clock_net getName] $register_flops [expr {$x1 / $microns}] [expr {$y1 / $microns}] \
    [expr {$x2 / $microns}] [expr {$y2 / $microns}] [join $distances ", "]]
}

# GROUPS
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set clock_net [[$block findBTerm pix_clk] getNet]
set flop_clock ""
if {[info exists ::env(SPARE_FLOP_CLOCK)]} {
  set flop_clock $::env(SPARE_FLOP_CLOCK)
}
if {$flop_clock ni {"" tied gated}} {
  utl::error FLW 964 "SPARE_FLOP_CLOCK must be tied or gated, not '$flop_clock'"
}
set spare_area 0
set spare_names {}
set group 0
foreach point $points {
  lassign $point x y
  set prefix "spare_$group"
  set low_inputs {}
  set high_inputs {}
  set offset [expr {-[ord::microns_to_dbu 40.0]}]
  set cells $group_cells
  if {$group in $apb_groups} {
    lappend cells {*}$apb_cells
  }
  set group_clock $clock_net
  if {$flop_clock eq "gated"} {
    set group_clock [odb::dbNet_create $block "${prefix}_clock"]
    $group_clock setSigType CLOCK
  }
  foreach {role master_name} $cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$role"]
    if {$role eq "gate" && $flop_clock eq "gated"} {
      [$inst findITerm GCLK] connect $group_clock
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    lappend spare_names [$inst getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^flop} $role] && $flop_clock ne "tied"} {
        $iterm connect $group_clock
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && $role eq "gate" && $flop_clock eq "gated"} {
        $iterm connect $clock_net
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^apb_flop} $role]} {
        $iterm connect $apb_clock_net
      } elseif {$pin in $high_pins} {
        lappend high_inputs $iterm
      } else {
        lappend low_inputs $iterm
      }
    }
  }

  set ties 0
  foreach {master pins level} [list $tie_low $low_inputs low $tie_high $high_inputs high] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block $master "${prefix}_tie_${level}_$ties"]
      $tie setLocation [expr {$x + $offset}] $y
      $tie setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      set net [odb::dbNet_create $block "${prefix}_tie_${level}_${ties}_net"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend spare_names [$tie getName]
      incr ties
    }
  }
  incr group
}
global_connect

# Gates and the clock gate are kept from now on. The flops stay free until the tree is
# built, since the tree builder stops at a flop under dont_touch.
foreach name $spare_names {
  if {![regexp {_flop[0-9]$} $name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}
set spare_um2 [expr {$spare_area / double([$block getDbUnitsPerMicron]) ** 2}]
utl::info FLW 960 [format "spare cells: %d groups, %d cells, %.0f um2, pixel clock flops %s" $group [llength $spare_names] $spare_um2 \
  [dict get {"" "on the tree" tied "tied low" gated "behind the group's gate"} $flop_clock]]
