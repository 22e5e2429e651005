# DECAP BEFORE DETAILED ROUTING
# Decap cells go into the free sites of every row, one site in from each neighbour so
# that pins stay open to the router, and gaps under six sites are left for fill. Placed
# before the routes, the cells' Metal1 keeps its spacing (M1.b).
set block [ord::get_db_block]
set db [ord::get_db]

# The hard blockages of the macro halos have kept logic and repair buffers away from the
# macros' other sides. The rows under them, already cut clear of the macros' NWell, take
# decap and fill like any other.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
set decaps [list [$db findMaster sg13g2_decap_8] [$db findMaster sg13g2_decap_4]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin 1
set shortest 6

# Occupied stretches of each row, from cells, macros and hard blockages.
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [[$block getCoreArea] yMin]
set rows_at {}
set row_cells {}
foreach row [$block getRows] {
  set index [expr {([[$row getBBox] yMin] - $bottom) / $row_height}]
  dict lappend rows_at $index $row
  dict set row_cells $row {}
}
foreach box $occupied {
  lassign $box x1 y1 x2 y2
  set low [expr {max(0, ($y1 - $bottom) / $row_height)}]
  set high [expr {($y2 - $bottom - 1) / $row_height}]
  for {set index $low} {$index <= $high} {incr index} {
    if {![dict exists $rows_at $index]} {
      continue
    }
    foreach row [dict get $rows_at $index] {
      set row_box [$row getBBox]
      if {$x2 <= [$row_box xMin] || $x1 >= [$row_box xMax]} {
        continue
      }
      dict lappend row_cells $row [list $x1 $x2]
    }
  }
}

set free_sites 0
set decap_sites 0
set count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set origin [$row_box xMin]
  set end [$row_box xMax]
  set spans [lsort -integer -index 0 [dict get $row_cells $row]]
  lappend spans [list $end $end]
  set cursor $origin
  foreach span $spans {
    lassign $span x1 x2
    if {$x1 > $cursor} {
      set first [expr {($cursor - $origin + $site_width - 1) / $site_width}]
      set last [expr {($x1 - $origin) / $site_width}]
      set gap [expr {$last - $first}]
      incr free_sites $gap
      if {$gap >= $shortest} {
        set site [expr {$first + $margin}]
        set room [expr {$gap - 2 * $margin}]
        foreach master $decaps {
          set width [expr {[$master getWidth] / $site_width}]
          while {$room >= $width} {
            set inst [odb::dbInst_create $block $master "DECAP_$count"]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$origin + $site * $site_width}] [$row_box yMin]
            $inst setPlacementStatus PLACED
            incr site $width
            incr room -$width
            incr decap_sites $width
            incr count
          }
        }
      }
    }
    set cursor [expr {max($cursor, $x2)}]
  }
}
global_connect
check_placement
utl::info FLW 990 [format "decap: %d cells in %d of %d free sites (%.1f%%)" $count $decap_sites $free_sites \
  [expr {100.0 * $decap_sites / $free_sites}]]
