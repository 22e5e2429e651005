# ROWS AROUND THE MACROS
# The SRAMs draw NWell up to their outline, and the kit wants 1.8 um of PWell between
# NWell regions of different nets (NW.b1). A standard cell's NWell reaches 0.24 um past its
# sides and 0.39 um past its NWell edge, so rows are cut wherever a cell's NWell would stand
# closer than that to a macro without joining its NWell. Rows that stay are filled to the
# end with decap and fill cells.
cut_rows

set block [ord::get_db_block]
set nwell_space [ord::microns_to_dbu 1.82]
set nwell_side [ord::microns_to_dbu 0.24]
set macro_nwell_edge [ord::microns_to_dbu 0.225]
set cell_nwell_low [ord::microns_to_dbu 1.74]
set cell_nwell_high [ord::microns_to_dbu 4.17]

# Macro NWell, taken as the outline grown by the well's overhang at the top and bottom.
set macro_wells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_wells [list [$box xMin] [expr {[$box yMin] - $macro_nwell_edge}] \
    [$box xMax] [expr {[$box yMax] + $macro_nwell_edge}] [$box yMin] [$box yMax]]
}

proc cut_spans {row_box well_low well_high macro_wells space side} {
  set spans {}
  foreach well $macro_wells {
    lassign $well x1 y1 x2 y2 bottom top
    set gap [expr {max($y1 - $well_high, $well_low - $y2)}]
    if {$gap >= $space} {
      continue
    }
    # A row whose NWell overlaps the macro's joins it along the edge, except beside it.
    if {$gap < 0 && ([$row_box yMin] >= $top || [$row_box yMax] <= $bottom)} {
      continue
    }
    set reach [expr {$gap <= 0 ? $space : int(ceil(sqrt(double($space) * $space - double($gap) * $gap)))}]
    lappend spans [list [expr {$x1 - $reach - $side}] [expr {$x2 + $reach + $side}]]
  }
  return $spans
}

set cut_sites 0
set rows_split 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set y [$row_box yMin]
  if {[$row getOrient] eq "R0"} {
    set well_low [expr {$y + $cell_nwell_low}]
    set well_high [expr {$y + $cell_nwell_high}]
  } else {
    set well_low [expr {$y + [$site getHeight] - $cell_nwell_high}]
    set well_high [expr {$y + [$site getHeight] - $cell_nwell_low}]
  }
  set spans [cut_spans $row_box $well_low $well_high $macro_wells $nwell_space $nwell_side]
  set origin [$row_box xMin]
  set sites [$row getSiteCount]
  set keep [lrepeat $sites 1]
  set removed 0
  foreach span $spans {
    lassign $span x1 x2
    set first [expr {max(0, ($x1 - $origin) / $site_width)}]
    set last [expr {min($sites - 1, ($x2 - $origin + $site_width - 1) / $site_width - 1)}]
    for {set index $first} {$index <= $last} {incr index} {
      if {[lindex $keep $index]} {
        lset keep $index 0
        incr removed
      }
    }
  }
  if {$removed == 0} {
    continue
  }

  # Split the row into the pieces that stay.
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set start -1
  set piece 0
  for {set index 0} {$index <= $sites} {incr index} {
    set stays [expr {$index < $sites && [lindex $keep $index]}]
    if {$stays && $start < 0} {
      set start $index
    } elseif {!$stays && $start >= 0} {
      odb::dbRow_create $block "${name}_$piece" $site [expr {$origin + $start * $site_width}] $y \
        $orient $direction [expr {$index - $start}] $site_width
      incr piece
      set start -1
    }
  }
  incr cut_sites $removed
  incr rows_split
}
utl::info FLW 980 "macro rows: $cut_sites sites cut from $rows_split rows near [llength $macro_wells] macros"
