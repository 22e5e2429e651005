include = "signoff/gavelo_bin.limits.toml"
design = "design.json"

[files]
synth = "build/synth/gavelo_bin.synth.v"
def = "build/flow/final/gavelo_bin.def"
gds = "build/flow/final/gavelo_bin.gds"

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

# The capture mode times the scan capture cycle with both domains on pix_clk; it has the shift
# mode's clock and the test ports' budget.
[[timing.clock]]
name = "pix_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
