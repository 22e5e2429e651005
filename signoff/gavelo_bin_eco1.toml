include = "signoff/gavelo_bin.limits.toml"
name = "gavelo_bin_eco1"
design = "build/eco/design.json"

[vars]
layout = "build/flow"

[files]
synth = "build/eco/synth/gavelo_bin.synth.v"
def = "$layout/eco1/final/gavelo_bin.def"
gds = "$layout/eco1/final/gavelo_bin.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after the floorplan"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# CROSSINGS
# In the capture mode both reset synchronizers pass their pins straight through, so the resets reach
# every flop of their domain; the tester holds them static around the capture edge.
[[crossing]]
scheme = "other"
from = ["pix_rst_n", "apb_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers and the tester holds both resets static during capture"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.stage1", "u_pix_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "outside pin, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "outside pin, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_active", "u_mbist.fail_map", "u_mbist.mbist_done", "u_mbist.mbist_fail", "u_regs.acknowledge", "u_regs.cfg_loaded", "u_regs.error_flags", "u_regs.frame_gray_low", "u_regs.frame_binary[15]", "u_regs.request", "u_apb_reset_sync.stage2"]
reason = "levels, the commit handshake and the Gray-coded frame count, each bit into its own two-flop synchronizer; the register domain's reset is read as a level by the pixel side"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist.u_enable_sync.stage1"]
modes = ["func"]
reason = "outside level that starts and stops the memory BIST while the block runs, read only through the BIST controller's two-flop synchronizer; held at 1 in the bist mode and at 0 in the test modes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot", "u_regs.snapshot_apply", "u_regs.snapshot_clear"]
reason = "the snapshot is held while the request is raised and is captured only behind the synchronized request"

# POWER
# The chip grid feeds each rail at five TopMetal2 taps on the north edge and five on the south edge.
# The points are the layout's own (power_taps.txt of the floorplan stage), and make measure-power-sources
# holds them to the routed DEF's taps.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal2", 230.24, 1366.68], ["TopMetal2", 652.48, 1366.68], ["TopMetal2", 1080.64, 1366.68], ["TopMetal2", 1508.80, 1366.68], ["TopMetal2", 1936.96, 1366.68], ["TopMetal2", 230.24, 9.24], ["TopMetal2", 652.48, 9.24], ["TopMetal2", 1080.64, 9.24], ["TopMetal2", 1508.80, 9.24], ["TopMetal2", 1936.96, 9.24]]
sources.VSS = [["TopMetal2", 250.24, 1353.68], ["TopMetal2", 672.48, 1353.68], ["TopMetal2", 1100.64, 1353.68], ["TopMetal2", 1528.80, 1353.68], ["TopMetal2", 1956.96, 1353.68], ["TopMetal2", 250.24, 22.24], ["TopMetal2", 672.48, 22.24], ["TopMetal2", 1100.64, 22.24], ["TopMetal2", 1528.80, 22.24], ["TopMetal2", 1956.96, 22.24]]

# FROZEN LAYOUT
# Release 1.1 is a metal-only change on the routed layout of 1.0: no cell is added, removed,
# moved or resized. Spares take the new logic, so their connections are the change itself.
[frozen]
start = "$layout/final/gavelo_bin.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
    "spare_33_inv", "spare_40_xor", "spare_41_inv", "spare_41_xor", "spare_42_inv", "spare_43_inv", "spare_55_inv", "spare_56_inv",
    "u_regs.ctrl[1]$_DFFE_PN1P_", "u_regs.ctrl[2]$_DFFE_PN1P_", "u_regs.snapshot[95]$_DFFE_PN1P_", "u_regs.snapshot[96]$_DFFE_PN1P_",
    "u_regs.cfg[95]$_DFFE_PN1P_", "u_regs.cfg[96]$_DFFE_PN1P_", "u_regs.response_data[0]$_DFFE_PN0P_", "u_regs.response_data[1]$_DFFE_PN0P_",
    "u_regs._1480_", "u_regs._1485_", "u_regs._1494_", "u_regs._1495_", "u_regs._1503_", "u_regs._1507_", "u_regs._1525_",
    "u_regs._1529_", "u_regs._2555_", "u_regs._2565_", "u_ingress._1526_", "u_ingress._1570_", "u_ingress._1574_", "u_ingress._2929_",
]
reason = "the change of release 1.1: the eight spares that it wires in (six inverters and two XOR gates), the eight registers whose data input now comes from a spare, and the fourteen gates that read one of the six registers that now hold their reset value of 0 true, directly instead of through the inverter that used to follow it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
