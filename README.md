# Gavelo-BIN

Gavelo-BIN is the pixel binning and multi-resolution output engine of a stacked 3-megapixel machine-vision sensor's logic die. Four 12-bit Bayer pixels enter each cycle from the hybrid-bond field, and the full-resolution, 2x2-binned and 4x4-binned images leave on one 96-bit AXI4-Stream toward the CSI-2 packetizer. It is one flat hard block, `gavelo_bin`, in IHP SG13G2 at 140 MHz at the slow corner, with about 30,000 cells and twelve SRAM macros.

![Floorplan of the routed layout](doc/layout.png)

The picture is the routed layout of run L13 (`runs/layout.rst`) with the signal wiring left out: the line-buffer (LB0 to LB7), accumulator (ACC0, ACC1) and staging (STG0, STG1) SRAM macros in blue, the logic cells as a light fill, the TopMetal1 (orange) and TopMetal2 (magenta) ring and straps with the supply taps in yellow on the north and south edges, and the signal pins in cyan with their spans named outside each edge.

**Release 1.0: not signed off.** `make signoff` from a clean checkout of commit `e5b5c61` (sign-off pass 5, `runs/signoff_pass5.rst`) gives SIGNOFF OPEN: 28 checks pass, and the mutant score stays open in `signoff/pending`. The `--release` run on the same build gives SIGNOFF FAIL, with 29 checks passed and the mutant score as its only failure (`runs/signoff_pass5.rst`). Every one of the project's own checks passes in the same run, and its figures are recorded in `runs/signoff.csv`. Release 1.0 is the layout L13 and the hand-off views of that run (run H3, `runs/handoff.rst`).

## Targets and results

Figures from sign-off pass 5 on layout L13, made from the frozen RTL of `aaa9bd6` with the testbench, constraints, flow and sign-off configuration of commit `e5b5c61`, unless the row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode, slow and fast corners | met at 140 MHz | +0.739 ns (func and bist, slow); shift and capture +10.86 ns | sign-off slack |
| Hold, every mode, both corners | met | +0.085 ns (every mode, fast) | sign-off slack |
| Cells at the first synthesis | 31,000 planned, 62,000 ceiling | 30,441 at `NUM_LANES` = 6; 30,372 at freeze | `runs/synthesis.rst`; sign-off size |
| Outline | die 1.6:1, 3.025 to 3.045 mm2, 53% at the floorplan | die 2,201.28 x 1,375.92 um (1.600:1, 3.029 mm2), core 2,140.80 x 1,315.44 um, 53.14% | sign-off goals; `make measure-outline` |
| Macro area | 894,000 to 896,000 um2 | 894,860 um2 | sign-off goals |
| Row time, sustained workload | at most 512 cycles a row | 512 | sign-off bench |
| Full-resolution latency | at most 5 cycles | 5 | sign-off bench |
| RTL coverage | 90% lines and branches | 99.6% lines, 98.8% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 83% (25 of 30), 90% (18 of 20) | sign-off mutants; open, `runs/mutants.rst` |
| Static IR drop per rail | 2% at 1.25 times the workload power | 0.271% on VDD, 0.217% on VSS (0.216% and 0.173% at 52.4 mW); estimates, SRAMs as abstracts | sign-off ir, `make measure-ir-drop` |
| Antenna, DRC and LVS after fill | clean, no waivers | 0 antenna, 0 DRC markers with density, LVS clean (SRAMs as black boxes) | sign-off antenna, drc, lvs |
| Metal and active fill | within the density rules | density deck clean | sign-off drc |
| Decap and filler | every free site; decap in half the free area | 0 empty sites, decap 91.91% of the free area | `make measure-decap-fill` |
| Spare cells | 2% of cell area, every cell within 150 um | 3.83%, farthest cell 98.2 um; map in the hand-off | `make measure-spares` |
| TopMetal2 spacing | 5 um between wide lines over 50 um | 5.000 um nearest | `make measure-topmetal2` |
| Macro clock lead | about 1 ns ahead of the flops | 1.18 to 1.25 ns at the slow corner | `make measure-clock` on the sign-off parasitics |
| Clock skew and insertion delay | reported | pix_clk 2.50 ns mean latency, 0.29 ns skew (slow); 1.04 ns, 0.11 ns (fast) | `make measure-clock` |
| Scan chains | eight, balanced to one flop | 5 x 713, 3 x 712; shift simulation passes | `make scan-sim`, `runs/simulation.rst` |
| No control output unknown after reset | four-state simulation | passes on RTL, synthesized and layout netlists | `make xcheck`, `make xcheck-layout` |
| Hand-off views | GDS, abstract, netlist, timing models at both corners, SPEF, SDC, spare map, IR report | written and checked; models within 11.7 ps (slow) and 6.3 ps (fast) of flat timing | `make handoff`, `runs/handoff.rst`, `doc/integration.rst` |

## Release 1.0 hand-off views

`make handoff` in the pass 5 build (run H3, `runs/handoff.rst`) wrote these views of layout L13 into `build/handoff/`, with `gavelo_bin_manifest.txt` giving each file's sha256 and source. The manifest names the routed DEF `55186d49b6a24192` and the filled GDS `f34ff187be78b5b7` that the sign-off read. `doc/integration.rst` tells the chip team how to use them.

| File | sha256 (first 16) | Bytes |
|---|---|---|
| `gavelo_bin.gds` | `f34ff187be78b5b7` | 106,945,362 |
| `gavelo_bin.lef` | `5e94dea1e12f1926` | 136,885 |
| `gavelo_bin_func_slow.lib` | `cab62bc1e216b521` | 807,121 |
| `gavelo_bin_func_fast.lib` | `2e486d1142866a43` | 818,415 |
| `gavelo_bin_shift_slow.lib` | `ee77296ad00454a1` | 820,256 |
| `gavelo_bin_shift_fast.lib` | `bfb3dbac040cf9df` | 830,157 |
| `gavelo_bin.v` | `7175907577bde7ae` | 6,626,635 |
| `gavelo_bin_slow.spef` | `018a6cd965371060` | 46,089,867 |
| `gavelo_bin_fast.spef` | `32b18574197abb3b` | 46,089,867 |
| `gavelo_bin_func.sdc` | `9453ddd55b7b9239` | 110,309 |
| `gavelo_bin_shift.sdc` | `2b10020e4b8c0ff8` | 115,017 |
| `gavelo_bin_bist.sdc` | `69198e7ff69e822b` | 110,282 |
| `gavelo_bin_capture.sdc` | `d2b5e73fed01f728` | 115,017 |
| `gavelo_bin_spares.txt` | `9b30b3fb9fabdd12` | 100,449 |
| `gavelo_bin_spare_groups.txt` | `13d3990c99b6fe0b` | 2,290 |
| `gavelo_bin_ir_drop.txt` | `1a0b8dff49944d95` | 306 |

## What is closed and what is open

RTL freeze is declared from commit `aaa9bd6` on, with the outline fixed at a die of 2,201.28 x 1,375.92 um and a core of 2,140.80 x 1,315.44 um (`doc/plan.rst`); later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification (`doc/interface.rst`), the plan with its derived budgets (`doc/plan.rst`), the review tables (`doc/design_review.rst`), the RTL, the reference model and the testbench, constraints for the func, shift, capture and bist modes, synthesis, floorplan, power grid, scan, clock tree, routing, finishing and the filled GDS, the hand-off views with their checks and the integration notes (`doc/integration.rst`), and CI. `make signoff` rebuilds every result from a clean checkout and runs the sign-off, the own checks and the hand-off. The sign-off passes the lock, timing in every mode and corner, electrical rules, equivalence, gate-level simulation, crossings, power and drop, DRC with density, LVS, antennas and the outline goals, and its figures are recorded.

Open:

- Mutants: 25 of 30 in the first draw against 26. Survivors 3, 9, 11, 14 and 15 change no output under any input the specification allows, and the check leaves them undecided. Three attempts have missed the 26th: directed tests, `patience = 4` and `patience = 16`. Their proofs stop on bounds that patience leaves as they are (`runs/mutants.rst`, `signoff/pending`). This is the only item that keeps the block from SIGNOFF PASS.
- The kit's DRC deck run alone reports 9,728 off-grid Metal1 pin shapes inside the kit's SRAM layouts, which the sign-off treats as black boxes.
- The timing model writer leaves the derates out of its delay arcs and the reconvergence credit out of its pulse widths; `flow/model_fixes.tcl` corrects the written models, and `make compare-models` holds them to flat timing (`tools/README.rst`). There is no typical-corner model.
- No chip has placed and routed the block; the host read in `make handoff` routes its pins and times four paths (`doc/integration.rst`).

## Building

| Command | Result |
|---|---|
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, coverage and mutants, the flow through global placement with its checks, equivalence of the placed netlist, early sign-off, and every own check on its bad input |
| `make synth` | `build/synth/gavelo_bin.synth.v` |
| `make place` | the flow through detailed placement, with slow-corner timing of func and bist in `build/flow/reports/` |
| `make layout` | the clock tree, routing, GDS with fill, and `doc/layout.png` |
| `make signoff` | the layout, the whole sign-off run, then the scan shift, the reset X checks, the measurements and the hand-off views (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views in `build/handoff/` from the final database and the sign-off run, the models against flat timing and the host read, described in `doc/integration.rst` |
| `make picture` | `doc/placed.png` |
| `make eq EQ_NETLIST=...` | equivalence of a netlist or DEF to the RTL |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and four tools for synthesis, place and route, simulation and equivalence. Their versions and which step each runs are in `tools/README.rst`, and everything that names them is in `tools/`. The flow uses OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD for the placement picture and constraint checks, Yosys, Verilator, KLayout (GDS merge, fill, layout picture), and Python 3 with pytest.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tb/models/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the Python reference model and the vector generator |
| `tests/cases/` | generated vectors and the checks' bad inputs |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | floorplan generator, power grid, scan and placement scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run records |
| `tools/` | tool-specific scripts and settings |
