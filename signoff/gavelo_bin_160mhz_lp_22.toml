include = "signoff/gavelo_bin_160mhz_lp.limits.toml"
name = "gavelo_bin_160mhz_lp_22"
design = "build/grade_160mhz_lp_22/design.json"

[vars]
layout = "build/flow_160mhz_lp_22"

[files]
synth = "build/grade_160mhz_lp_22/synth/gavelo_bin.synth.v"
def = "$layout/final/gavelo_bin.def"
gds = "$layout/final/gavelo_bin.gds"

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
# Every mode reads the constraints of the 160 MHz grade, which the low-power builds keep.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "160" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "160" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { SPEED_GRADE = "160" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { SPEED_GRADE = "160" }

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
