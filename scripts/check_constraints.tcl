set design $::env(CHECK_DESIGN)
set sdc $::env(CHECK_SDC)
set top gavelo_bin
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set problems {}

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# DESIGN
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    if {[file extension $design] eq ".def"} {
        read_def $design
    } else {
        read_verilog $design
        link_design $top
    }
}

# CONSTRAINTS
# Every message while the constraints are read counts, because OpenSTA only warns where a name
# matches nothing and then drops the object from the command.
set sdc_log ""
set read_failed [catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} read_error]
puts $sdc_log
if {$read_failed} {
    lappend problems "read_sdc stopped: $read_error"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {(?i)warning|error} $line]} {
        lappend problems "read_sdc: [string trim $line]"
    }
}

# SETUP CHECKS
# Inputs without a delay are left to the path search below, because the asynchronous resets
# carry only a maximum delay. OpenROAD's check for several clocks at a register ignores case
# analysis and lists every APB register behind the test clock mux, so it is not run here.
tee -quiet -variable setup_log {
    check_setup -verbose -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
}
puts $setup_log

# A register input that only an asynchronous pin reaches, bounded by set_max_delay alone (the
# BIST request in func), is listed among the unconstrained endpoints though the bound times it.
# Such an endpoint passes when its worst path is that bound.
proc bounded_by_max_delay {pin_name} {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
        return 0
    }
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $paths] == 1 && [[lindex $paths 0] is_path_delay]}]
}

# A register whose clock pin a tie cell drives is a spare flop taken off the tree on purpose
# (release 2.1), and has no clock to give.
proc tied_off {pin_name} {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
        return 0
    }
    foreach net [get_nets -quiet -of_objects $pins] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match "sg13g2_tie*" [get_property [get_cells -of_objects $driver] ref_name]]} {
                return 1
            }
        }
    }
    return 0
}

set section ""
set tied 0
foreach line [split $setup_log "\n"] {
    set text [string trim $line]
    if {$text eq ""} {
        continue
    }
    if {[regexp {unconstrained endpoint} $text]} {
        set section unconstrained
        set header $text
        continue
    }
    if {$section eq "unconstrained" && ![regexp {^Warning} $text] && [bounded_by_max_delay $text]} {
        puts "bounded by set_max_delay alone: $text"
        continue
    }
    if {$section eq "unconstrained" && ![regexp {^Warning} $text]} {
        lappend problems "check_setup: $header $text"
        continue
    }
    if {[regexp {unclocked register} $text]} {
        set section unclocked
        set header $text
        continue
    }
    if {$section eq "unclocked" && ![regexp {^Warning} $text] && [tied_off $text]} {
        incr tied
        continue
    }
    if {$section eq "unclocked" && ![regexp {^Warning} $text]} {
        lappend problems "check_setup: $header $text"
        continue
    }
    set section ""
    lappend problems "check_setup: $text"
}

if {$tied > 0} {
    puts "register clock pins tied off, with no clock: $tied"
}

# UNCONSTRAINED PATHS
# The search runs from each input as well, because an input without a delay reaches endpoints
# that other starts constrain, so it never shows among the unconstrained endpoints.
proc check_unconstrained {options start} {
    global problems
    tee -quiet -variable path_log [list report_checks -unconstrained {*}$options -format end -group_path_count 20]
    if {[string match "*group unconstrained*" $path_log]} {
        puts $path_log
        lappend problems "report_checks: paths from $start that no constraint bounds"
    }
}

foreach port [all_inputs -no_clocks] {
    check_unconstrained [list -from $port] [get_full_name $port]
}
check_unconstrained {} "any start"

# VERDICT
if {[llength $problems]} {
    puts "CONSTRAINTS FAIL $sdc on $design: [llength $problems] problems"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "CONSTRAINTS PASS $sdc on $design"
exit 0
