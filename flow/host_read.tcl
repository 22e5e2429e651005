set faults 0
proc fault {text} {
  puts "HOST FAULT: $text"
  incr ::faults
}

# Shapes as {lowest layer, highest layer, x1, y1, x2, y2}, which touch where both their
# layers and their boxes meet.
proc touches_any {shapes shape} {
  lassign $shape low high x1 y1 x2 y2
  foreach other $shapes {
    lassign $other other_low other_high other_x1 other_y1 other_x2 other_y2
    if {$low <= $other_high && $other_low <= $high && $x1 <= $other_x2 && $other_x1 <= $x2 \
          && $y1 <= $other_y2 && $other_y1 <= $y2} {
      return 1
    }
  }
  return 0
}

try {
  # INPUTS
  foreach name {HOST_TECH_LEF HOST_LEF HOST_LIBERTY HOST_SDC HOST_RC HOST_DIR HOST_INPUT HOST_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach name {HOST_TECH_LEF HOST_LEF HOST_LIBERTY HOST_SDC HOST_RC} {
    if {![file readable $::env($name)]} {
      error "$name: cannot read $::env($name)"
    }
  }
  set macro_name gavelo_bin
  set work $::env(HOST_DIR)
  file mkdir $work

  # VIEWS
  read_lef $::env(HOST_TECH_LEF)
  read_lef $::env(HOST_LEF)
  read_liberty $::env(HOST_LIBERTY)
  set db [ord::get_db]
  set tech [$db getTech]
  set master [$db findMaster $macro_name]
  if {$master eq "NULL"} {
    error "$::env(HOST_LEF) has no macro $macro_name"
  }
  if {[$master getType] ne "BLOCK"} {
    error "$macro_name is of class [$master getType], not BLOCK"
  }

  # HOST NETLIST
  # One host port for each signal pin of the block, under the pin's own name, and buses
  # kept whole so that the pins link to the model's buses.
  set buses {}
  set supply_terms {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_terms $mterm
      continue
    }
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict set buses $name [list [list {} $direction]]
    }
  }
  set ports {}
  set declarations {}
  set connections {}
  foreach base [lsort [dict keys $buses]] {
    set bits [dict get $buses $base]
    set direction [lindex $bits 0 1]
    set range ""
    if {[lindex $bits 0 0] ne ""} {
      set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
      set low [lindex $indices 0]
      set high [lindex $indices end]
      if {[llength $indices] != $high - $low + 1} {
        error "bus $base of $macro_name is not contiguous"
      }
      set range "\[$high:$low\] "
    }
    lappend ports $base
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set host_netlist $work/gavelo_bin_host.v
  set file [open $host_netlist w]
  puts $file "module gavelo_bin_host ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $macro_name u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $host_netlist
  link_design gavelo_bin_host

  # HOST DIE
  # The block's origin sits on a multiple of 3.36 um, the least common multiple of the
  # 0.48 and 0.42 um track pitches, so its pins stay on the host's tracks.
  set block [ord::get_db_block]
  set grid [ord::microns_to_dbu 3.36]
  set margin_um [expr {[info exists ::env(HOST_MARGIN)] ? $::env(HOST_MARGIN) : 80.0}]
  set margin [expr {int(ceil([ord::microns_to_dbu $margin_um] / double($grid))) * $grid}]
  set block_width [$master getWidth]
  set block_height [$master getHeight]
  set host_width [expr {$block_width + 2 * $margin}]
  set host_height [expr {$block_height + 2 * $margin}]
  $block setDieArea [odb::new_Rect 0 0 $host_width $host_height]
  set inst [$block findInst u_block]
  $inst setOrient R0
  $inst setOrigin $margin $margin
  $inst setPlacementStatus FIRM
  source flow/tracks.tcl
  utl::info FLW 1000 "host: die [ord::dbu_to_microns $host_width] x [ord::dbu_to_microns $host_height] um, block at ([ord::dbu_to_microns $margin], [ord::dbu_to_microns $margin]) um"

  # HOST PORTS
  # Each port is a copy of its block pin on the nearest host edge, so the wire between them
  # runs straight on the pin's layer.
  set edges {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
    if {[llength $shapes] != 1} {
      fault "$name: [llength $shapes] pin shapes on the block, not one"
      continue
    }
    lassign [lindex $shapes 0] layer_name x1 y1 x2 y2
    set distance [dict create \
      south [expr {$y1 - $margin}] \
      north [expr {$margin + $block_height - $y2}] \
      west [expr {$x1 - $margin}] \
      east [expr {$margin + $block_width - $x2}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    switch $edge {
      south { set port_box [list $x1 0 $x2 [expr {$y2 - $y1}]] }
      north { set port_box [list $x1 [expr {$host_height - ($y2 - $y1)}] $x2 $host_height] }
      west { set port_box [list 0 $y1 [expr {$x2 - $x1}] $y2] }
      east { set port_box [list [expr {$host_width - ($x2 - $x1)}] $y1 $host_width $y2] }
    }
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$port_box
    $bpin setPlacementStatus FIRM
    dict incr edges $edge
    set block_pins($name) [list $layer_name $x1 $y1 $x2 $y2]
  }
  utl::info FLW 1001 "host: [array size block_pins] signal ports, [join [lmap {edge count} $edges {format "%s %d" $edge $count}] {, }]"

  # CHIP GRID
  # The chip's TopMetal2 straps are straight lines, broken only where the block closes the
  # layer. Each strap therefore stands at the x of one tap on the block's north edge and
  # runs to the host edge both north and south of the block, where the host's supply pins
  # stand for the rest of the chip grid.
  set top_layer [$tech findLayer TopMetal2]
  set taps {}
  foreach mterm $supply_terms {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend taps [list [$mterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] + $margin}] \
          [expr {[$box yMin] + $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  foreach mterm $supply_terms {
    set net_name [$mterm getName]
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType [$mterm getSigType]
    set host_supply [odb::dbBTerm_create $net $net_name]
    $host_supply setSigType [$mterm getSigType]
    $host_supply setIoType INOUT
    set swire [odb::dbSWire_create $net ROUTED]
    set strap_count 0
    foreach tap $taps {
      lassign $tap tap_net layer_name x1 y1 x2 y2
      if {$tap_net ne $net_name || $layer_name ne "TopMetal2" || $y2 != $margin + $block_height} {
        continue
      }
      odb::dbSBox_create $swire $top_layer $x1 $y1 $x2 $host_height STRIPE
      odb::dbSBox_create $swire $top_layer $x1 0 $x2 [expr {$margin + $y2 - $y1}] STRIPE
      foreach {pin_y1 pin_y2} [list 0 [expr {$margin / 2}] [expr {$host_height - $margin / 2}] $host_height] {
        set pin [odb::dbBPin_create $host_supply]
        odb::dbBox_create $pin $top_layer $x1 $pin_y1 $x2 $pin_y2
        $pin setPlacementStatus FIRM
      }
      incr strap_count
    }
    utl::info FLW 1002 "host: $strap_count $net_name strap columns"
    add_global_connection -net $net_name -inst_pattern u_block -pin_pattern "^$net_name\$" \
      [expr {[$mterm getSigType] eq "POWER" ? "-power" : "-ground"}]
  }
  global_connect

  # TAPS REACHED
  # A tap is reached when a strap of its own net overlaps it, and shorted when one of the
  # other net does.
  set reached 0
  foreach tap $taps {
    lassign $tap tap_net layer_name x1 y1 x2 y2
    set own 0
    set other {}
    foreach net_name [lmap mterm $supply_terms {$mterm getName}] {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
            continue
          }
          set strap [$sbox getBox]
          if {[$strap xMax] <= $x1 || [$strap xMin] >= $x2 || [$strap yMax] <= $y1 || [$strap yMin] >= $y2} {
            continue
          }
          if {$net_name eq $tap_net} {
            set own 1
          } else {
            lappend other $net_name
          }
        }
      }
    }
    set place [format "%s tap at x %.2f to %.2f, y %.2f to %.2f um on the block" $tap_net \
      [ord::dbu_to_microns [expr {$x1 - $margin}]] [ord::dbu_to_microns [expr {$x2 - $margin}]] \
      [ord::dbu_to_microns [expr {$y1 - $margin}]] [ord::dbu_to_microns [expr {$y2 - $margin}]]]
    if {!$own} {
      fault "$place: no $tap_net strap lands on it"
    } elseif {[llength $other]} {
      fault "$place: overlapped by a [lindex $other 0] strap"
    } else {
      incr reached
    }
  }
  utl::info FLW 1003 "host: $reached of [llength $taps] supply taps reached by a strap of their own net"

  # ROUTING
  set_routing_layers -signal Metal2-Metal5
  set drc_report $work/host_drc.rpt
  file delete $drc_report
  set route_ended 0
  if {[catch {global_route -verbose} message]} {
    fault "global route: $message"
  } elseif {[catch {detailed_route -no_timing -output_drc $drc_report -verbose 1} message]} {
    fault "detailed route: $message"
  } else {
    set route_ended 1
  }

  # PINS REACHED
  # A pin is reached when one connected piece of its net's wire touches both the block pin
  # and the host port. Shapes touch when their boxes meet and their layers, vias
  # included, share one.
  set shape [odb::dbShape]
  set routed 0
  foreach name [lsort [array names block_pins]] {
    set net [[$block findBTerm $name] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fault "$name: left unrouted"
      continue
    }
    set pieces {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [[$via getBottomLayer] getNumber]
        set high [[$via getTopLayer] getNumber]
      } else {
        set low [[$shape getTechLayer] getNumber]
        set high $low
      }
      lappend pieces [list $low $high [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    lassign $block_pins($name) layer_name x1 y1 x2 y2
    set level [[$tech findLayer $layer_name] getNumber]
    set port_box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set port [list $level $level [$port_box xMin] [$port_box yMin] [$port_box xMax] [$port_box yMax]]
    set reached [list [list $level $level $x1 $y1 $x2 $y2]]
    set grown 1
    while {$grown} {
      set grown 0
      set left {}
      foreach piece $pieces {
        if {[touches_any $reached $piece]} {
          lappend reached $piece
          set grown 1
        } else {
          lappend left $piece
        }
      }
      set pieces $left
    }
    if {[touches_any [lrange $reached 1 end] $port]} {
      incr routed
    } else {
      fault "$name: no wire joins the block pin to the host port"
    }
  }

  # ROUTING VIOLATIONS
  set violations 0
  if {$route_ended && ![file exists $drc_report]} {
    error "the router wrote no report $drc_report"
  }
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set text [read $file]
    close $file
    foreach {line type sources layer} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n.* on Layer (\S+)$} $text] {
      fault "routing violation left: $type on $layer between $sources"
      incr violations
    }
    if {$violations != [regexp -all -line {^violation type:} $text] || ($violations == 0 && [string trim $text] ne "")} {
      error "$drc_report: not understood"
    }
  }
  utl::info FLW 1004 "host: $routed of [array size block_pins] block pins routed to the host edge, $violations routing violations"
  set antenna_nets [check_antennas -verbose]
  if {$antenna_nets} {
    utl::warn FLW 1005 "host: $antenna_nets nets over the antenna ratio, which the chip's antenna repair must cure"
  }
  write_db $work/gavelo_bin_host.odb

  # MODE CONSTRAINTS
  # The mode SDC names the block's own register pins, which the host cannot see, so the
  # host takes its clock, uncertainty, port budgets, loads and case analysis from the text.
  set file [open $::env(HOST_SDC)]
  set sdc [read $file]
  close $file
  set input $::env(HOST_INPUT)
  set output $::env(HOST_OUTPUT)
  proc quoted {text} {
    return [regsub -all {[][{}().*+?^$\\|]} $text {\\&}]
  }
  proc port_delay {sdc command bound port} {
    set pattern "^$command (\[-0-9.e\]+) -clock \\\[get_clocks \\{(\[^\}\]+)\\}\\\] $bound .*\\\[get_ports \\{[quoted $port]\\}\\\]\$"
    if {![regexp -line $pattern $sdc -> value clock]} {
      error "$::env(HOST_SDC): no $command $bound on $port"
    }
    return [list $value $clock]
  }
  lassign [port_delay $sdc set_input_delay -max $input] input_max clock
  lassign [port_delay $sdc set_input_delay -min $input] input_min input_clock
  lassign [port_delay $sdc set_output_delay -max $output] output_max output_clock
  lassign [port_delay $sdc set_output_delay -min $output] output_min output_clock_min
  if {[lsort -unique [list $clock $input_clock $output_clock $output_clock_min]] ne [list $clock]} {
    error "$input and $output are not both timed on one clock"
  }
  if {![regexp -line "^create_clock -name [quoted $clock] -period (\[0-9.\]+) .*\\\[get_ports \\{(\[^\}\]+)\\}\\\]\$" $sdc -> period clock_port]} {
    error "$::env(HOST_SDC): no create_clock $clock on a port"
  }
  foreach bound {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$bound (\[0-9.\]+) [quoted $clock]\$" $sdc -> uncertainty($bound)]} {
      error "$::env(HOST_SDC): no $bound uncertainty on $clock"
    }
  }
  if {![regexp -line "^set_load -pin_load (\[0-9.\]+) \\\[get_ports \\{[quoted $output]\\}\\\]\$" $sdc -> load]} {
    error "$::env(HOST_SDC): no load on $output"
  }
  set cases [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports \{([^\}]+)\}\]$} $sdc]

  # HOST CLOCK
  source $::env(HOST_RC)
  estimate_parasitics -global_routing
  create_clock -name $clock -period $period [get_ports $clock_port]
  set_propagated_clock [get_clocks $clock]
  set_clock_uncertainty -setup $uncertainty(setup) [get_clocks $clock]
  set_clock_uncertainty -hold $uncertainty(hold) [get_clocks $clock]
  foreach {line value port} $cases {
    set_case_analysis $value [get_ports $port]
  }

  # CHIP REGISTERS
  # The block's budgets count from its registers' clock, which lies one insertion delay
  # after its clock pin. The chip's registers at the ports are therefore clocked at the
  # block's latest register, as the model's clock tree arc gives it, on a virtual clock.
  proc latest_arrival {clock internal} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] {*}[expr {$internal ? "-include_internal_latency" : ""}] -digits 4
    set text [sta::redirect_string_end]
    if {![regexp -line "^Clock [quoted $clock]\$" $text]} {
      error "report_clock_latency on $clock not understood: $text"
    }
    if {![regexp -line {^\s*[-0-9.]+\s+([-0-9.]+) latency$} $text -> latest]} {
      return ""
    }
    return $latest
  }
  set pin_arrival [latest_arrival $clock 0]
  set latency [latest_arrival $clock 1]
  if {$latency eq "" || $pin_arrival eq "" || $latency <= $pin_arrival} {
    fault "u_block/$clock_port: the timer finds no insertion delay of the model's registers behind it"
    set latency 0.0
  }
  create_clock -name chip_$clock -period $period
  set_clock_latency -source $latency [get_clocks chip_$clock]
  set_clock_uncertainty -setup $uncertainty(setup) [get_clocks chip_$clock]
  set_clock_uncertainty -hold $uncertainty(hold) [get_clocks chip_$clock]
  set_input_delay -max $input_max -clock chip_$clock [get_ports $input]
  set_input_delay -min $input_min -clock chip_$clock -add_delay [get_ports $input]
  set_output_delay -max $output_max -clock chip_$clock [get_ports $output]
  set_output_delay -min $output_min -clock chip_$clock -add_delay [get_ports $output]
  set_load $load [get_ports $output]
  set library [get_name [lindex [get_libs *] 0]]
  utl::info FLW 1006 [format "host: %s, %s %.4f ns, chip registers at %.4f ns, %s %s/%s ns in, %s %s/%s ns out" \
    $library $clock $period $latency $input $input_min $input_max $output $output_min $output_max]

  # PATHS THROUGH THE MODEL
  # The input path must end in the model's setup or hold arc at the block pin, and the
  # output path must start with the model's clock-to-output arc.
  foreach min_max {max min} {
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    report_checks -path_delay $min_max -from [get_ports $input] -format full_clock_expanded -fields {slew cap}
    set ends [find_timing_paths -path_delay $min_max -from [get_ports $input]]
    set end [lindex $ends 0]
    if {$end eq "" || [$end is_unconstrained] || ![$end is_check] || [get_full_name [[$end vertex] pin]] ne "u_block/$input" \
          || [$end check_role] ne $check} {
      fault "$input: no $check arc of the model is timed at u_block/$input"
    } else {
      puts [format "HOST PATH %s %s -> u_block/%s: slack %.3f ns (%s)" $check $input $input [expr {[$end slack] * 1e9}] $library]
    }

    report_checks -path_delay $min_max -to [get_ports $output] -format full_clock_expanded -fields {slew cap}
    set ends [find_timing_paths -path_delay $min_max -to [get_ports $output]]
    set end [lindex $ends 0]
    set pins {}
    if {$end ne "" && ![$end is_unconstrained]} {
      set pins [lmap pin [[$end path] pins] {get_full_name $pin}]
    }
    set arc [lsearch -exact $pins u_block/$output]
    if {$end eq "" || [$end is_unconstrained] || ![$end is_output_delay] || $arc < 0 \
          || [lindex $pins [expr {$arc + 1}]] ne "u_block/$clock_port"} {
      fault "$output: no clock-to-output arc of the model is timed from u_block/$clock_port"
    } else {
      puts [format "HOST PATH %s u_block/%s -> %s: slack %.3f ns (%s)" $check $output $output [expr {[$end slack] * 1e9}] $library]
    }
  }
} on error {message} {
  puts "HOST CANNOT RUN: $message"
  exit 2
}

if {$faults} {
  puts "HOST READ FAIL: $faults faults"
  exit 1
}
puts "HOST READ PASS"
