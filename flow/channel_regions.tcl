# CHANNEL REGIONS
# The flops at a macro's pins belong in its channel: DOUT feeds its capture register and
# every macro input is launched from a flop. Each channel becomes an inclusive region for
# the cells at the pins of its two macros. A cell at the pins of two channels (a shared
# BIST register, say) is left free.
source [file join [file dirname [info script]] macro_pin_cells.tcl]
set block [ord::get_db_block]

set homes {}
foreach channel $::macro_channels {
  lassign $channel name x1 y1 x2 y2 low high
  foreach macro [list $low $high] {
    foreach entry [macro_pin_cells [$block findInst $macro]] {
      foreach inst [lindex $entry 2] {
        dict lappend homes [$inst getName] $name
      }
    }
  }
}

foreach channel $::macro_channels {
  lassign $channel name x1 y1 x2 y2 low high
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set count 0
  dict for {inst_name channels} $homes {
    if {[lsort -unique $channels] eq [list $name]} {
      $region addInst [$block findInst $inst_name]
      incr count
    }
  }
  utl::info FLW 940 "channel $name: $count cells at the pins of $low and $high"
}

set shared 0
dict for {inst_name channels} $homes {
  if {[llength [lsort -unique $channels]] > 1} {
    incr shared
  }
}
utl::info FLW 941 "$shared cells serve macros of several channels and stay free"
