# MACRO CLOCK GATES
# A clock gate that drives SRAM clock pins also drives the capture registers beside
# them, which must stay on time with the rest of the tree. Each such gate gets a twin
# with the same enables for the macro pins alone. The twin's clock input stays open
# while the tree is built, so the macros are no sinks of it, and is joined to an early
# net of the tree afterwards.
set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster sg13g2_slgcp_1]
set macro_clock_pins {A_CLK A_BIST_CLK}

set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set macro_pins {}
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in $macro_clock_pins} {
      lappend macro_pins $iterm
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }

  set name [$inst getName]
  set twin [odb::dbInst_create $block $gate_master "${name}_macro"]
  foreach pin {GATE SCE} {
    [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "${name}_macro_clock"]
  [$twin findITerm GCLK] connect $net

  # The twin stands among the pins that it drives.
  set x_sum 0
  set y_sum 0
  foreach iterm $macro_pins {
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $macro_pins]
  $twin setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $twin setPlacementStatus PLACED
  lappend ::macro_clock_gates [$twin getName]
  utl::info FLW 970 "macro clock gate [$twin getName]: $count macro clock pins off [$gated getName]"
}
global_connect
