# Metal-only change on the routed database of a release: each line of the plan is mapped
# onto spare cells and rewired connections, and only the touched nets are routed again.
# No cell is added, removed, moved or resized.
set out_dir $::env(ECO_DIR)
set layers $::env(ECO_LAYERS)
file mkdir $out_dir
set record [open $out_dir/eco_edits.txt w]

proc note {text} {
  puts $text
  puts $::record $text
  flush $::record
}

# DESIGN
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_ROUTE_HOOK)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SPARE POOL
# Candidates come from the spare map. A spare is free while every input still hangs on a
# tie cell, which a query of the database decides, so a spare used by an earlier change
# is never taken again.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set pool {}
set map [open $::env(ECO_SPARE_MAP)]
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || [llength $line] < 7} {
    continue
  }
  lassign $line group group_x group_y name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of the map is not in the database"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "spare $name is not placed"
  }
  if {[is_free $inst]} {
    lappend pool [list $name $master $group]
  }
}
close $map
note "free spares in the map: [llength $pool]"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest free spare of a cell master to an instance; it leaves the pool and its inputs
# leave their tie cells. Spares are dont_touch, and keep it once they are wired.
proc take_spare {master near} {
  lassign [center $near] x y
  set best ""
  set index 0
  foreach entry $::pool {
    lassign $entry name spare_master group
    if {$spare_master eq $master} {
      lassign [center [$::block findInst $name]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $name $group]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no free $master is left"
  }
  lassign $best distance index name group
  set ::pool [lreplace $::pool $index $index]
  set spare [$::block findInst $name]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  note [format "spare %s (%s, group %s) for %s, %.1f um away" $name $master $group [$near getName] \
    [expr {double($distance) / $::dbu}]]
  return $spare
}

# Every net whose pins change loses its wire and is routed again.
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  touch $net
  return $net
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name of the plan is not in the database"
  }
  return $inst
}

proc label {inst} {
  return [string map {"." "_" "\\" "" "\[" "_" "\]" "" "$" "_"} [lindex [split [$inst getName] "$"] 0]]
}

# EDITS
global_route -start_incremental

# A register whose reset value goes from 1 to 0 was held inverted behind a reset-low flop.
# It now holds its value true: the inverter that read its output is turned round to drive
# the old output net, and a spare inverter goes in front of its data input. Scan shift
# reads the true value, so the chain order and polarity stay as they were.
proc hold_true {name} {
  set flop [register $name]
  set q [$flop findITerm Q]
  set d [$flop findITerm D]
  set inverted_net [$q getNet]
  set data_net [$d getNet]

  set turned ""
  set scan_loads {}
  foreach iterm [$inverted_net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match "sg13g2_inv_*" [$master getName]] && $turned eq ""} {
        set turned [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scan_loads $iterm
      }
    }
  }
  if {$turned eq ""} {
    error "$name: no inverter reads its output"
  }
  set true_net [[$turned findITerm Y] getNet]

  [$turned findITerm Y] disconnect
  reconnect [$turned findITerm A] $true_net
  reconnect $q $true_net
  reconnect [$turned findITerm Y] $inverted_net
  foreach iterm $scan_loads {
    reconnect $iterm $true_net
  }

  set spare [take_spare sg13g2_inv_4 $flop]
  set next_net [new_net "eco_[label $flop]_next"]
  reconnect $d $next_net
  reconnect [$spare findITerm A] $data_net
  reconnect [$spare findITerm Y] $next_net
  $spare setDoNotTouch 1
  note "$name: output [$true_net getName] (true), [$turned getName] turned to drive [$inverted_net getName], data [$data_net getName] through [$spare getName]"
}

# A register whose next state differs from the old one by a term that a net of the design
# gives takes the XOR of the two through a spare gate.
proc xor_term {name term} {
  set flop [register $name]
  set term_net [$::block findNet $term]
  if {$term_net eq "NULL"} {
    error "$name: no net $term"
  }
  set d [$flop findITerm D]
  set data_net [$d getNet]
  set spare [take_spare sg13g2_xor2_1 $flop]
  set next_net [new_net "eco_[label $flop]_next"]
  reconnect $d $next_net
  reconnect [$spare findITerm A] $data_net
  reconnect [$spare findITerm B] $term_net
  reconnect [$spare findITerm X] $next_net
  $spare setDoNotTouch 1
  note "$name: data [$data_net getName] XOR [$term_net getName] through [$spare getName]"
}

set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    hold_true { hold_true [lindex $line 1] }
    xor_term { xor_term [lindex $line 1] [lindex $line 2] }
    default { error "unknown plan line: $line" }
  }
}
close $plan

# ROUTES
# Touched nets keep their wires: the router takes up those parts that no longer fit their
# pins and leaves the rest. Destroying every touched wire first moved more nets and took
# wires of Metal4 and Metal5 up as well. New wire keeps to the layers of the change, and
# every other net is held while the router runs.
set touched_nets {}
foreach name $touched {
  lappend touched_nets [$block findNet $name]
}
eco_keep_layers $touched_nets $layers
note "touched nets: [llength $touched] ([join $touched { }])"
set held {}
foreach net [$block getNets] {
  if {[lsearch -exact $touched [$net getName]] < 0 && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
note "held nets: [llength $held]"
global_route -end_incremental
write_db $out_dir/eco_1_edit.odb

eco_detailed_route $out_dir/eco_route_drc.rpt
foreach net $held {
  $net setDoNotTouch 0
}
write_db $out_dir/eco_2_route.odb

# CHECKS
set antennas [check_antennas -report_file $out_dir/eco_antenna.rpt]
set faults [eco_wiring_faults]
set markers [expr {[file size $out_dir/eco_route_drc.rpt] > 0}]
note "antenna violations: $antennas, wiring faults: $faults, routing markers left: [expr {$markers ? {some} : 0}]"
if {$antennas > 0 || $faults > 0 || $markers} {
  error "the change did not route clean"
}
write_db $out_dir/eco_3_checked.odb
