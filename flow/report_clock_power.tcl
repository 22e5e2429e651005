foreach name {STAGE_DB TIMING_SDC TIMING_LIBS PLATFORM_DIR POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_clock_power: $name is not set"
  }
}

# DESIGN AT THE TYPICAL CORNER
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# POWER BY CLASS
# Data nets keep the timer's default activity, so only the clock classes are compared
# between layouts: the tree's buffers and inverters, the clock gates, the spare cells and
# the flops' internal power, which their clock pins draw.
set classes {tree gates spares flops other}
foreach class $classes {
  set power($class) 0.0
  set count($class) 0
}
set corner [sta::cmd_scene]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match spare_* $name]} {
    set class spares
  } elseif {[regexp {^(clkbuf|clkinv|clkload)} $name] || [string match "clknet*" $name]} {
    set class tree
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    set class gates
  } elseif {[string match "sg13g2_sdfr*" $cell] || [string match "sg13g2_dfr*" $cell]} {
    set class flops
  } else {
    set class other
  }
  set values [sta::instance_power $inst $corner]
  set power($class) [expr {$power($class) + [lindex $values 3]}]
  incr count($class)
}

set out [open $::env(POWER_REPORT) w]
foreach class $classes {
  set line [format "POWER %-6s %6d cells %8.3f mW" $class $count($class) [expr {$power($class) * 1e3}]]
  puts $line
  puts $out $line
}
close $out
