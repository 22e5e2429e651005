kind = "block"
kit = "ihp-sg13g2"
cells = 62000   # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 1.6   # 2% at 1.25 times the workload power; static drop is linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = "pix_clk"
modes = ["func", "bist"]
period_ns = 6.25   # 160 MHz speed grade, low-power build
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "pix_clk"
modes = ["shift", "capture"]
period_ns = 40.0   # 25 MHz scan shift and stuck-at capture
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "bist"]
period_ns = 20.0   # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "apb_clk"
modes = ["shift", "capture"]
optional = true   # the APB domain runs on pix_clk in test mode
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["px_*"]   # pixel input, south edge: 4.643 ns outside, as at 140 MHz, since the chip around the block is the same
modes = ["func", "bist"]
input_ns = [0.0, 4.643]
output_ns = [0.0, 4.643]

[[timing.port]]
name = ["m_axis_*"]   # stream output, north edge: 3.214 ns outside, as at 140 MHz
modes = ["func", "bist"]
input_ns = [0.0, 3.214]
output_ns = [0.0, 3.214]

[[timing.port]]
name = ["scan_*", "test_*", "mbist_*"]   # test, west edge, on pix_clk: 3.571 ns outside, as at 140 MHz
modes = ["func", "bist"]
input_ns = [0.0, 3.571]
output_ns = [0.0, 3.571]

[[timing.port]]
name = ["apb_*", "irq"]   # registers, west edge, on apb_clk
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]   # every port against the test clock
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "macro_area_um2"   # eight 256x48 line buffers, two 256x64 accumulators, two 256x48 staging
min = 894000
max = 896000

[[goal]]
figure = "bench_row_cycles"   # sustained workload, all planes on, no back-pressure
max = 512

[[goal]]
figure = "bench_fullres_latency"   # full-resolution pixel, acceptance to output beat
max = 5

# OUTLINE
# The low-power grade keeps the die of the 140 MHz block, 2,201.28 x 1,375.92 um, so that its
# abstract takes the same place in the chip.
[[goal]]
figure = "die_width_um"
min = 2201.27
max = 2201.29

[[goal]]
figure = "die_height_um"
min = 1375.91
max = 1375.93

# POWER
# The sustained workload at the typical corner, at least 20% below the 160 MHz grade's 60.6 mW.
[[goal]]
figure = "power_mw"
max = 48.0
