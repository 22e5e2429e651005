# POWER TAPS
# The chip grid feeds each rail at five TopMetal2 taps on the north edge and five on the
# south edge; they are the block's only supply pins. VDD's ring is the outer one, so each
# VSS tap runs out to the die edge through an opening in the VDD ring, and each VDD tap
# stands 20 um west of it. Both reach the die edge, where the chip's straps meet them.
set block [ord::get_db_block]
set tech_layer [[ord::get_db_tech] findLayer TopMetal2]
set core [$block getCoreArea]
set die [$block getDieArea]
set tap_count 5
set tap_width [ord::microns_to_dbu 10.0]
set tap_pitch [ord::microns_to_dbu 20.0]
# The opening keeps 3 um of TopMetal2 space on each side of a VSS tap, and 2 um more to
# the vias where the VDD straps meet the ring.
set opening_space [ord::microns_to_dbu 3.0]
set via_clearance [ord::microns_to_dbu 2.0]
# Tap centres fall on a 10 nm grid, since a fifth of the core width would be off the
# kit's 5 nm manufacturing grid.
set tap_grid [ord::microns_to_dbu 0.01]

# RINGS
proc ring_sides {net layer} {
  set north {}
  set south {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire getWireShapeType] ne "RING"} {
        continue
      }
      if {[$wire getDX] < [$wire getDY]} {
        continue
      }
      if {$north eq "" || [$wire yMin] > [$north yMin]} {
        set north $wire
      }
      if {$south eq "" || [$wire yMin] < [$south yMin]} {
        set south $wire
      }
    }
  }
  if {$north eq "" || $south eq ""} {
    utl::error FLW 930 "power taps: no TopMetal2 ring on [$net getName]"
  }
  return [list $north $south]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
lassign [ring_sides $vdd $tech_layer] vdd_north vdd_south
lassign [ring_sides $vss $tech_layer] vss_north vss_south
if {[$vdd_north yMin] < [$vss_north yMax] || [$vdd_south yMax] > [$vss_south yMin]} {
  utl::error FLW 932 "power taps: the VDD ring is not outside the VSS ring"
}

# TAP PLACES
# Each VSS tap goes to the place nearest its share of the core width where its opening
# clears every via on the VDD ring.
proc vss_tap_centre {target ring net half clearance grid} {
  set blocked {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set box [$wire getBox]
      if {[$box yMax] <= [$ring yMin] || [$box yMin] >= [$ring yMax]} {
        continue
      }
      lappend blocked [list [expr {[$box xMin] - $clearance - $half}] [expr {[$box xMax] + $clearance + $half}]]
    }
  }
  set best {}
  set low [expr {[$ring xMin] + $half + $clearance}]
  set high [expr {[$ring xMax] - $half - $clearance}]
  set edges [list $low $high $target]
  foreach span $blocked {
    lappend edges {*}$span
  }
  foreach candidate $edges {
    set candidate [expr {max($low, min($high, $candidate))}]
    set candidate [expr {$candidate >= $target ? int(ceil(double($candidate) / $grid)) * $grid : int(floor(double($candidate) / $grid)) * $grid}]
    set free 1
    foreach span $blocked {
      if {$candidate > [lindex $span 0] && $candidate < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($candidate - $target) < abs($best - $target))} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    utl::error FLW 933 "power taps: no place for a VSS tap near [ord::dbu_to_microns $target] um"
  }
  return $best
}

proc tap_pin {port x1 y1 x2 y2 layer} {
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
}

set vdd_port [odb::dbBTerm_create $vdd VDD]
$vdd_port setSigType POWER
$vdd_port setIoType INOUT
set vss_port [odb::dbBTerm_create $vss VSS]
$vss_port setSigType GROUND
$vss_port setIoType INOUT
set half [expr {$tap_width / 2}]
set sources(VDD) {}
set sources(VSS) {}

foreach side {north south} {
  set vdd_ring [set vdd_$side]
  set vss_ring [set vss_$side]
  if {$side eq "north"} {
    set vdd_span [list [$vdd_ring yMin] [$die yMax]]
    set vss_span [list [$vss_ring yMin] [$die yMax]]
  } else {
    set vdd_span [list [$die yMin] [$vdd_ring yMax]]
    set vss_span [list [$die yMin] [$vss_ring yMax]]
  }
  set openings {}
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set target [expr {[$core xMin] + ([$core dx] * (2 * $tap + 1)) / (2 * $tap_count)}]
    set x_vss [vss_tap_centre $target $vdd_ring $vdd [expr {$half + $opening_space}] $via_clearance $tap_grid]
    set x_vdd [expr {$x_vss - $tap_pitch}]
    lappend openings [list [expr {$x_vss - $half - $opening_space}] [expr {$x_vss + $half + $opening_space}]]

    # Tap wires from the die edge across each rail's ring, drawn as stripes of the ring's
    # own wire.
    odb::dbSBox_create [$vdd_ring getSWire] $tech_layer [expr {$x_vdd - $half}] [lindex $vdd_span 0] \
      [expr {$x_vdd + $half}] [lindex $vdd_span 1] STRIPE
    odb::dbSBox_create [$vss_ring getSWire] $tech_layer [expr {$x_vss - $half}] [lindex $vss_span 0] \
      [expr {$x_vss + $half}] [lindex $vss_span 1] STRIPE
    tap_pin $vdd_port [expr {$x_vdd - $half}] [lindex $vdd_span 0] [expr {$x_vdd + $half}] [lindex $vdd_span 1] $tech_layer
    tap_pin $vss_port [expr {$x_vss - $half}] [lindex $vss_span 0] [expr {$x_vss + $half}] [lindex $vss_span 1] $tech_layer
    lappend sources(VDD) [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns $x_vdd] \
      [ord::dbu_to_microns [expr {([$vdd_ring yMin] + [$vdd_ring yMax]) / 2}]]]
    lappend sources(VSS) [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns $x_vss] \
      [ord::dbu_to_microns [expr {([$vss_ring yMin] + [$vss_ring yMax]) / 2}]]]
  }

  # VDD ring opened at each VSS tap.
  set swire [$vdd_ring getSWire]
  set y1 [$vdd_ring yMin]
  set y2 [$vdd_ring yMax]
  set start [$vdd_ring xMin]
  set end [$vdd_ring xMax]
  odb::dbSBox_destroy $vdd_ring
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening x1 x2
    odb::dbSBox_create $swire $tech_layer $start $y1 $x1 $y2 RING
    set start $x2
  }
  odb::dbSBox_create $swire $tech_layer $start $y1 $end $y2 RING
}

set report [open $::env(RESULTS_DIR)/power_taps.txt w]
foreach net_name {VDD VSS} {
  puts $report "sources.$net_name = \[[join $sources($net_name) {, }]\]"
  utl::info FLW 931 "power taps: $net_name [join $sources($net_name) { }]"
}
close $report
