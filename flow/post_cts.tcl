set block [ord::get_db_block]
set flow_sdc $::env(FLOW_TIMING_SDC)
set ::clock_tree_built 1

# Arrival of a rising pix_clk edge at a pin, late, at the slow corner, in ns.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp {\(pix_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# Release 2.1's flow times each corner with the wire values fitted to the sign-off's
# extraction (FLOW_RC_TCL), so that repair sees the parasitics that the sign-off times.
if {[info exists ::env(FLOW_RC_TCL)] && $::env(FLOW_RC_TCL) ne ""} { source $::env(FLOW_RC_TCL) }
estimate_parasitics -placement
source $flow_sdc
set mean [mean_clock_arrival pix_clk slow]
utl::info FLW 980 [format "clock tree: mean register arrival %.3f ns at the slow corner" $mean]

# EARLY BRANCH FOR THE MACROS
# The tree's trunk reaches the macros at the edges late, so each macro clock gate is fed
# from an earlier tree net through a chain of buffers, one every 300 um. The net is the
# one whose arrival, plus the chain and the gate, comes nearest 1 ns ahead of the
# registers' mean.
set lead 1.0
set gate_delay 0.4
set stage_delay 0.15
set segment_um 300.0
set buffer_name sg13g2_buf_8
# Release 2.1's shallower tree leaves less time for the chains to the far macros' gates, so
# its chains take stronger buffers farther apart (MACRO_CHAIN_SEGMENT, in um).
if {[info exists ::env(MACRO_CHAIN_SEGMENT)] && $::env(MACRO_CHAIN_SEGMENT) ne ""} {
  set segment_um $::env(MACRO_CHAIN_SEGMENT)
  set buffer_name sg13g2_buf_16
}
set segment [ord::microns_to_dbu $segment_um]
set buffer_master [[ord::get_db] findMaster $buffer_name]
set clock_port [$block findBTerm pix_clk]

# Tree nets on the rising edge, each with its arrival and pin places.
set tree_nets {}
set queue [list [$clock_port getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver_pin ""
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [[$iterm getInst] getLocation]
    if {[$iterm isOutputSignal]} {
      set driver_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver_pin eq ""} {
    set arrival [slow_arrival [get_ports pix_clk]]
  } else {
    set arrival [slow_arrival [get_pins $driver_pin]]
  }
  if {$arrival ne ""} {
    lappend tree_nets [list $net $arrival $places]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}

set chain_cells {}
foreach gate_name $::macro_clock_gates {
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set target [expr {$mean - $lead - $gate_delay}]
  set best ""
  foreach entry $tree_nets {
    lassign $entry net arrival places
    if {$arrival >= $target} {
      continue
    }
    set start ""
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$start eq "" || $distance < [lindex $start 0]} {
        set start [list $distance $x $y]
      }
    }
    lassign $start distance start_x start_y
    set stages [expr {max(1, int(ceil(double($distance) / $segment)))}]
    set expected [expr {$arrival + $stages * $stage_delay}]
    set error [expr {abs($expected - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $expected $stages $start_x $start_y]
    }
  }
  lassign $best error net expected stages start_x start_y

  set driven $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master "${gate_name}_clock_buffer_$stage"]
    [$buffer findITerm A] connect $driven
    set driven [odb::dbNet_create $block "${gate_name}_clock_$stage"]
    [$buffer findITerm X] connect $driven
    $buffer setLocation [expr {$start_x + ($gate_x - $start_x) * $stage / $stages}] \
      [expr {$start_y + ($gate_y - $start_y) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    lappend chain_cells $buffer
  }
  [$gate findITerm CLK] connect $driven
  $gate setDoNotTouch 1
  utl::info FLW 981 [format "macro clock gate %s: %d buffers from %s, expected %.3f ns at its clock pin, target %.3f ns" \
    $gate_name $stages [$net getName] $expected $target]
}
global_connect
detailed_placement
foreach buffer $chain_cells {
  $buffer setDoNotTouch 1
}

# RESET TREES
# Repair on the placement strings the wide reset nets into chains of up to 30 buffers
# across the die, which miss recovery once the clocks are propagated, and repair_design
# builds them again the same way. The buffers behind every driver of over 256 reset pins
# are taken out, and the tree builder buffers these nets as balanced trees of the kit's
# fanout.
set reset_buffers {}
set reset_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set chain {}
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      break
    }
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  dict incr reset_pins [$net getName]
  dict lappend reset_buffers [$net getName] {*}$chain
}
set removed {}
set reset_roots {}
dict for {root count} $reset_pins {
  if {$count > 256} {
    set names [lsort -unique [dict get $reset_buffers $root]]
    utl::info FLW 983 "reset tree $root: $count reset pins, [llength $names] buffers taken out"
    lappend removed {*}$names
    lappend reset_roots $root
  }
}
# An empty list would take out every buffer of the design.
if {[llength $removed] > 0} {
  remove_buffers {*}[lsort -unique $removed]
  clock_tree_synthesis -clk_nets $reset_roots -sink_clustering_size 8
}

# PORT BUDGETS AFTER THE TREE
# The constraints are read again, so that port delays count from the tree's mean
# arrival, and setup and hold are repaired at both corners.
estimate_parasitics -placement
source $flow_sdc
repair_design
# The 160 MHz grade pads no end that already meets the hold margin, since the padding on the
# south inputs costs the setup that they lack.
source $::env(HOLD_REPAIR_HOOK)
repair_timing_helper {*}$::hold_repair_options
detailed_placement
check_placement
estimate_parasitics -placement

# The spare flops are kept from here on, now that the tree stands.
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set mean [mean_clock_arrival pix_clk slow]
foreach gate_name $::macro_clock_gates {
  set net [[[$block findInst $gate_name] findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [slow_arrival [get_pins $pin]]
      utl::info FLW 982 [format "macro clock %s: %.3f ns, %.3f ns ahead of the register mean %.3f ns" \
        $pin $arrival [expr {$mean - $arrival}] $mean]
    }
  }
}
