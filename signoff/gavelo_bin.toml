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
