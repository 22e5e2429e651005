# POWER TAPS
# The chip grid feeds each rail at five TopMetal2 taps on the ring's north side and
# five on its south side; they are the block's only supply pins.
set block [ord::get_db_block]
set tech_layer [[ord::get_db_tech] findLayer TopMetal2]
set core [$block getCoreArea]
set tap_count 5
set tap_length [ord::microns_to_dbu 10.0]
# Tap centres fall on a 10 nm grid; at a fifth of the core width they would be off the
# kit's 5 nm manufacturing grid.
set tap_grid [ord::microns_to_dbu 0.01]
set report [open $::env(RESULTS_DIR)/power_taps.txt w]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set north {}
  set south {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $tech_layer || [$wire getWireShapeType] ne "RING"} {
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
    utl::error FLW 930 "power taps: no TopMetal2 ring on $net_name"
  }

  set port [odb::dbBTerm_create $net $net_name]
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  set sources {}
  foreach {side wire} [list north $north south $south] {
    for {set tap 0} {$tap < $tap_count} {incr tap} {
      set x [expr {[$core xMin] + ([$core dx] * (2 * $tap + 1)) / (2 * $tap_count)}]
      set x [expr {round(double($x) / $tap_grid) * $tap_grid}]
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $tech_layer [expr {$x - $tap_length / 2}] [$wire yMin] \
        [expr {$x + $tap_length / 2}] [$wire yMax]
      $pin setPlacementStatus FIRM
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      lappend sources [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  puts $report "sources.$net_name = \[[join $sources {, }]\]"
  utl::info FLW 931 "power taps: $net_name [join $sources { }]"
}
close $report
