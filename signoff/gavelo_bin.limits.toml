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
period_ns = 7.1429   # 140 MHz
uncertainty_ns = [0.05, 0.2142]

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
name = ["px_*"]   # pixel input, south edge
modes = ["func", "bist"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["m_axis_*"]   # stream output, north edge
modes = ["func", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["apb_*", "irq", "scan_*", "test_*", "mbist_*"]   # registers and test, west edge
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
# Fixed at RTL freeze: the block's outline (the die) is a 1.6:1 rectangle, sized for 53%
# starting utilization of the frozen netlist's cells and the macros over the core.
[[goal]]
figure = "die_area_um2"
min = 3025000
max = 3045000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608
