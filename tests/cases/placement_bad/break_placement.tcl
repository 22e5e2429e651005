# Takes a good placement and breaks it three ways: one macro on top of another and off
# the manufacturing grid, one left unfixed, and a supply pin of a third left open.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] first second third

set box [$first getBBox]
$second setPlacementStatus PLACED
$second setLocation [expr {[$box xMin] + 3}] [$box yMin]
[$third findITerm VDD!] disconnect

write_db $::env(BAD_DB)
