set lefs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_lef $lefs/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $lefs/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(EQ_DEF)
write_verilog $::env(EQ_VERILOG)
