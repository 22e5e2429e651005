# SCAN FLOP SWAP
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan swap: no net scan_en"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^sg13g2_dfrbp(q?)_([0-9])$} $name -> short drive]} {
    # The scan twin has two more pins, which swapMaster refuses, so the flop is
    # rebuilt under its own name with its nets.
    set twin [$db findMaster sg13g2_sdfrbp${short}_$drive]
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    $inst setDoNotTouch $dont_touch
    incr swapped
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    # A flop without a plain scan twin (set flops, or a scan flop that synthesis
    # used as a mux) would leave a gap in the chains.
    lappend refused "[$inst getName] ($name)"
  }
}

if {[llength $refused] > 0} {
  utl::error FLW 911 "scan swap: [llength $refused] flops not swapped: [lrange $refused 0 9]"
}
utl::info FLW 912 "scan swap: $swapped flops now scan flops, enable on scan_en"
