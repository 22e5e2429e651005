set out_dir $::env(SYNTH_DIR)
set top gavelo_bin
file mkdir $out_dir/reports

# LIBRARIES
# The standard cells come first because the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# CELLS
# Scan flops are swapped in after the floorplan and delay cells are placed by hold repair, so
# synthesis uses neither. The only clock gate is the instantiated sg13g2_slgcp_1.
set_dont_use {
    sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}

set_thread_count 4

# SOURCES
set rtl_options [list -top $top]
if {[info exists ::env(NUM_LANES)] && $::env(NUM_LANES) ne ""} {
    lappend rtl_options -parameter NUM_LANES=$::env(NUM_LANES)
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# REGISTERS
# Every register that something reads keeps a cell and a name of its own, also where it is
# constant or equal to another, so that the equivalence checks can pair it with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules for the cell count and give their path to every cell name.
set_keep_hierarchy {
    gb_ingress* gb_linebuf* gb_window* gb_bin2* gb_lane* gb_acc4* gb_packer* gb_regs* gb_mbist*
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# The speed grade builds at a higher effort, which the design's deep adder trees repay.
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages

report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_cell_usage -flat > $out_dir/reports/cell_usage_flat.txt
report_estimate > $out_dir/reports/estimate.txt
report_checks -group_count 10 > $out_dir/reports/checks.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record $out_dir/reports/registers.tsv

write_netlist -flat -paths $out_dir/$top.synth.v
