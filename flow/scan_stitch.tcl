# SCAN CHAINS BY LOCATION
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set strip_height [ord::microns_to_dbu 30.24]

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 920 "scan stitch: no port $name"
  }
  return [$port getNet]
}

proc flop_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The clock port that reaches a flop through clock gates and buffers, or the cell that
# stands in the way (the APB clock mux).
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# Flops in a serpentine over horizontal strips, bottom to top.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_[0-9]$} [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 921 "scan stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  set strip [expr {$y / $strip_height}]
  set key [expr {$strip % 2 ? -$x : $x}]
  lappend flops [list $strip $key [$inst getName] $inst]
}
# lsort is a merge sort, so the second pass keeps the order within a strip.
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 922 "scan stitch: only $flop_count scan flops"
}

# Equal cuts of the serpentine, so chain lengths differ by one flop at most.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set members {}
  foreach entry [lrange $flops $start [expr {$start + $length - 1}]] {
    lappend members [lindex $entry 3]
  }
  set start [expr {$start + $length}]

  # scan_in is timed on the pixel clock in every mode, so a chain that began at an
  # APB-domain flop would make a crossing from the port. The first flop of the pixel
  # domain in the chain moves to its head.
  for {set index 0} {$index < [llength $members]} {incr index} {
    if {[clock_root [lindex $members $index]] eq "pix_clk"} {
      break
    }
  }
  if {$index > 0 && $index < [llength $members]} {
    set head [lindex $members $index]
    set members [linsert [lreplace $members $index $index] 0 $head]
  }

  # A synchronizer's first stage may go metastable, so it never drives scan_out.
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [string map {\\ {}} [[lindex $members $index] getName]]
    if {![regexp {(^|\.)stage1(\[[0-9]+\])?(\$|$)} $name]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 923 "scan stitch: chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set keep [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $keep
  }
  lappend chains $members
}

# STITCH
set gate_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set test_mode_net [scan_port_net $block test_mode]
set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [scan_port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      utl::error FLW 924 "scan stitch: [$inst getName] has SCE off scan_en"
    }
    set previous [flop_output_net $block $inst Q]
  }

  # The port was tied low in the netlist; its driver goes. An AND gate with test_mode
  # and a buffer drive it, so the port stays low in functional use whatever the last
  # flop holds, and a buffer, not logic, meets the port.
  set out_net [scan_port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach net $inputs {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          set tie [[lindex [$net getITerms] 0] getInst]
          if {[regexp {^sg13g2_tie(lo|hi)$} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
          }
        }
      }
    }
  }
  set last [lindex $members end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $out_net
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Repair would take the buffer out as redundant, and the port must meet a buffer.
  $buffer setDoNotTouch 1
  utl::info FLW 925 "scan stitch: chain $chain of [llength $members] flops, [[lindex $members 0] getName] to [$last getName]"
}

# The gates and buffers at the scan ports need their supplies before the placement check.
global_connect

# Chains for the checks and the shift simulation, scan_in to scan_out.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report "chain $chain [llength [lindex $chains $chain]]"
  foreach inst [lindex $chains $chain] {
    puts $report "  [$inst getName]"
  }
}
close $report
