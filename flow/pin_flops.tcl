# CELLS IN FRONT OF THE MACRO PINS
# Global placement keeps the channel cells inside their channel but not beside their pin,
# and a DOUT pin drives at most 64 fF. Capture cells go in front of their DOUT pin, and
# each launch flop in front of the pins it drives, two rows further out. Once legal they
# are fixed, since timing repair would otherwise move a capture flop toward its loads and
# leave DOUT with the long wire. A capture cone belongs to its pin alone, buffers that
# timing-driven placement put into it included; a launch flop moves only if it belongs
# to a single channel.
source [file join [file dirname [info script]] macro_pin_cells.tcl]
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]

set members {}
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    dict set members [$inst getName] 1
  }
}

set targets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach entry [macro_pin_cells $macro] {
    lassign $entry iterm role cells
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set rows [expr {$role eq "capture" ? 0.5 : 2.5}]
    if {([$pin_box yMin] + [$pin_box yMax]) / 2 > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMax] + $rows * $row_height}]
    } else {
      set y [expr {[$macro_box yMin] - ($rows + 1) * $row_height}]
    }
    foreach inst $cells {
      if {$role eq "capture" || [dict exists $members [$inst getName]]} {
        dict lappend targets [$inst getName] [list $x $y]
      }
    }
  }
}

set pin_cells {}
dict for {inst_name points} $targets {
  set inst [$block findInst $inst_name]
  set x_sum 0
  set y_sum 0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  set count [llength $points]
  $inst setLocation [expr {round($x_sum / $count) - [[$inst getMaster] getWidth] / 2}] [expr {round($y_sum / $count)}]
  $inst setPlacementStatus PLACED
  lappend pin_cells $inst
}

# The legalizer keeps cells outside a region out of it, so the regions go once their
# members stand fixed, and repair buffers may then use the channels.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
detailed_placement
foreach inst $pin_cells {
  $inst setPlacementStatus FIRM
}
utl::info FLW 950 "[llength $pin_cells] cells placed and fixed in front of their macro pins"
