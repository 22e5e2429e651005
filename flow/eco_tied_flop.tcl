# Metal-only trial on a routed database whose pixel-clock spare flops have their clock pins
# tied low: each plan line 'copy_register NAME' brings the nearest free tied spare flop into
# use as a copy of register NAME. The spare takes the register's data and reset nets, its
# scan enable stays tied low, and its clock pin leaves the tie cell for the nearest leaf net
# of the register's own branch of the tree (the nets below the same clock gate, or below the
# root for an ungated register) that has a free load under the Liberty fanout limit. Its
# output stays unloaded, so the function is unchanged. No cell is added, removed, moved or
# resized, and only the touched nets are routed again.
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
set fanout_limit $::env(ECO_FANOUT_LIMIT)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set iterm [driver $net]
  return [expr {$iterm ne "NULL" && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]}]
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# TREE
# A leaf net drives the clock pin of at least one flop of the library, every one of which
# samples on the rising edge, so it carries the polarity a spare needs. Its branch is the
# first cell above it, through the tree's buffers and inverters, that is neither: a clock
# gate, the clock mux, or a port.
proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc branch_of {net} {
  set seen 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return "port:[$net getName]"
    }
    set inst [$iterm getInst]
    if {![tree_cell $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [incr seen] > 64} {
      error "the tree above [$inst getName] has no end"
    }
  }
}

proc flop_clock_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && \
    [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]}]
}

set leaves {}
foreach net [$block getNets] {
  if {[tie_net $net]} {
    continue
  }
  foreach load [$net getITerms] {
    if {[flop_clock_pin $load]} {
      lappend leaves $net
      break
    }
  }
}
note "leaf nets of the tree: [llength $leaves], fanout limit $fanout_limit"

# SPARE POOL
# A spare flop of the map is free while its clock pin hangs on a tie cell and its data and
# reset pins do too.
set pool {}
set map [open $::env(ECO_SPARE_MAP)]
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || [llength $line] < 7} {
    continue
  }
  lassign $line group group_x group_y name master
  if {![regexp {_flop[0-9]+$} $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of the map is not in the database"
  }
  set free 1
  foreach pin {CLK D RESET_B} {
    if {![tie_net [[$inst findITerm $pin] getNet]]} {
      set free 0
    }
  }
  if {$free} {
    lappend pool [list $name $master $group]
  }
}
close $map
note "free tied spare flops in the map: [llength $pool]"
if {![llength $pool]} {
  error "no spare flop with a tied clock pin is free"
}

set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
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

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# EDITS
global_route -start_incremental
set used {}

proc copy_register {name} {
  set flop [$::block findInst $name]
  if {$flop eq "NULL"} {
    error "register $name of the plan is not in the database"
  }
  set clock_net [[$flop findITerm CLK] getNet]
  set branch [branch_of $clock_net]

  set best ""
  set index 0
  foreach entry $::pool {
    lassign $entry spare_name spare_master group
    set d [distance [$::block findInst $spare_name] $flop]
    if {$spare_master eq [[$flop getMaster] getName] && ($best eq "" || $d < [lindex $best 0])} {
      set best [list $d $index $spare_name $group]
    }
    incr index
  }
  if {$best eq ""} {
    error "$name: no free spare flop of master [[$flop getMaster] getName]"
  }
  lassign $best spare_distance index spare_name group
  set ::pool [lreplace $::pool $index $index]
  set spare [$::block findInst $spare_name]

  set leaf ""
  foreach net $::leaves {
    if {[input_loads $net] >= $::fanout_limit || [branch_of $net] ne $branch} {
      continue
    }
    set d [distance [[driver $net] getInst] $spare]
    if {$leaf eq "" || $d < [lindex $leaf 0]} {
      set leaf [list $d $net]
    }
  }
  if {$leaf eq ""} {
    error "$name: no leaf net of branch $branch has a free load"
  }
  lassign $leaf leaf_distance leaf_net

  $spare setDoNotTouch 0
  reconnect [$spare findITerm D] [[$flop findITerm D] getNet]
  reconnect [$spare findITerm RESET_B] [[$flop findITerm RESET_B] getNet]
  set loads_before [input_loads $leaf_net]
  reconnect [$spare findITerm CLK] $leaf_net
  $spare setDoNotTouch 1
  lappend ::used [list $spare_name $name]
  note [format "%s: spare %s (group %s, %.1f um away), clock from the tie to leaf net %s of branch %s (driver %s, %.1f um away, %d loads before), data %s, reset %s" \
    $name $spare_name $group [expr {double($spare_distance) / $::dbu}] [$leaf_net getName] $branch \
    [[[driver $leaf_net] getInst] getName] [expr {double($leaf_distance) / $::dbu}] $loads_before \
    [[[$flop findITerm D] getNet] getName] [[[$flop findITerm RESET_B] getNet] getName]]
}

set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    copy_register { copy_register [lindex $line 1] }
    default { error "unknown plan line: $line" }
  }
}
close $plan
if {![llength $used]} {
  error "the plan uses no spare flop"
}
set used_file [open $out_dir/eco_used.txt w]
foreach pair $used {
  puts $used_file $pair
}
close $used_file

# ROUTES
# As in flow/eco.tcl: new wire keeps to the change's layers, and every other net is held.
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
