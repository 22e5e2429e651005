# Gavelo-BIN

Gavelo-BIN is the pixel binning and multi-resolution output engine of a stacked 3-megapixel machine-vision sensor's logic die. Four 12-bit Bayer pixels enter each cycle from the hybrid-bond field, and the full-resolution, 2x2-binned and 4x4-binned images leave on one 96-bit AXI4-Stream toward the CSI-2 packetizer. It is one flat hard block, `gavelo_bin`, in IHP SG13G2 at 140 MHz at the slow corner, with about 30,000 cells and twelve SRAM macros.

![Routed layout](doc/layout.png)

The picture is the routed layout of run L12 (`runs/layout.rst`): line-buffer macros in stacks at the west and east edges, accumulator and staging macros in the north corners, logic in the centre column, Metal5 straps over the logic.

**Status: not signed off.** `make signoff` from a clean checkout of commit `1897e71` (sign-off pass 4, `runs/signoff_pass4.rst`) gives SIGNOFF OPEN: 27 checks pass, and the mutant score stays open in `signoff/pending`. Every one of the project's own checks passes in the same run. Its figures are recorded in `runs/signoff.csv`.

## Targets and results

Figures from sign-off pass 4 on layout L12, made from the frozen RTL of `aaa9bd6` with the testbench, constraints and sign-off configuration of commit `1897e71`, unless the row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode, slow and fast corners | met at 140 MHz | +0.717 ns (func and bist, slow); shift and capture +10.5 ns | sign-off slack |
| Hold, every mode, both corners | met | +0.064 ns (every mode, fast) | sign-off slack |
| Cells at the first synthesis | 31,000 planned, 62,000 ceiling | 30,441 at `NUM_LANES` = 6; 30,372 at freeze | `runs/synthesis.rst`; sign-off size |
| Outline | 1.6:1 at 53% | core 2,125.44 x 1,326.78 um (1.602:1), 53.07% at the floorplan | `make measure-outline` |
| Macro area | 894,000 to 896,000 um2 | 894,860 um2 | sign-off goals |
| Row time, sustained workload | at most 512 cycles a row | 512 | sign-off bench |
| Full-resolution latency | at most 5 cycles | 5 | sign-off bench |
| RTL coverage | 90% lines and branches | 99.6% lines, 98.8% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 83% (25 of 30), 90% (18 of 20) | sign-off mutants; open, `runs/mutants.rst` |
| Static IR drop per rail | 2% at 1.25 times the workload power | 0.284% on VDD, 0.215% on VSS (0.227% and 0.172% at 52.4 mW); estimates, SRAMs as abstracts | sign-off ir, `make measure-ir-drop` |
| Antenna, DRC and LVS after fill | clean, no waivers | 0 antenna, 0 DRC markers with density, LVS clean (SRAMs as black boxes) | sign-off antenna, drc, lvs |
| Metal and active fill | within the density rules | density deck clean | sign-off drc |
| Decap and filler | every free site; decap in half the free area | 0 empty sites, decap 91.86% of the free area | `make measure-decap-fill` |
| Spare cells | 2% of cell area, every cell within 150 um | 3.76%, farthest cell 97.3 um; map in the hand-off | `make measure-spares` |
| TopMetal2 spacing | 5 um between wide lines over 50 um | 5.000 um nearest | `make measure-topmetal2` |
| Macro clock lead | about 1 ns ahead of the flops | 1.25 to 1.34 ns at the slow corner | `make measure-clock` on the sign-off parasitics |
| Clock skew and insertion delay | reported | pix_clk 2.76 ns mean latency, 0.35 ns skew (slow); 1.13 ns, 0.11 ns (fast) | `make measure-clock` |
| Scan chains | eight, balanced to one flop | 5 x 713, 3 x 712; shift simulation passes | `make scan-sim`, `runs/simulation.rst` |
| No control output unknown after reset | four-state simulation | passes on RTL, synthesized and layout netlists | `make xcheck`, `make xcheck-layout` |
| Hand-off views | GDS, abstract, netlist, timing models at both corners, SPEF, SDC, spare map, IR report | written and checked | `make handoff`, `runs/handoff.rst`, `doc/integration.rst` |

## What is closed and what is open

RTL freeze is declared from commit `aaa9bd6` on, with the outline fixed at a core of 2,125.44 x 1,326.78 um and a die of 2,185.92 x 1,387.26 um (`doc/plan.rst`); later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification (`doc/interface.rst`), the plan with its derived budgets (`doc/plan.rst`), the review table (`doc/design_review.rst`), the RTL, the reference model and the twelve-run testbench, constraints for the func, shift, capture and bist modes, synthesis, floorplan, power grid, scan, clock tree, routing, finishing and the filled GDS, the hand-off views with the integration notes (`doc/integration.rst`), and CI. `make signoff` rebuilds every result from a clean checkout and runs the sign-off, the own checks and the hand-off. The sign-off passes timing in every mode and corner, electrical rules, equivalence, gate-level simulation, crossings, power and drop, DRC with density, LVS and antennas.

Open:

- Mutants: 25 of 30 in the first draw against 26. The five survivors change no output under any input the specification allows, and the check did not prove them in its time-out (`runs/mutants.rst`, `signoff/pending`). Directed tests, a longer time-out and a BIST background test were tried; the last caught mutant 31.
- The kit's DRC deck run alone reports 9,728 off-grid Metal1 pin shapes inside the kit's SRAM layouts, which the sign-off treats as black boxes.
- The timing models were not compared with flat timing, and no chip-level run has read the abstract.

## Building

| Command | Result |
|---|---|
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, coverage and mutants, the flow through global placement with its checks, equivalence of the placed netlist, early sign-off |
| `make synth` | `build/synth/gavelo_bin.synth.v` |
| `make place` | the flow through detailed placement, with slow-corner timing of func and bist in `build/flow/reports/` |
| `make layout` | the clock tree, routing, GDS with fill, and `doc/layout.png` |
| `make signoff` | the layout, the whole sign-off run, then the scan shift, the reset X checks, the measurements and the hand-off views (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views in `build/handoff/` from the final database and the sign-off run, described in `doc/integration.rst` |
| `make picture` | `doc/placed.png` |
| `make eq EQ_NETLIST=...` | equivalence of a netlist or DEF to the RTL |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and four tools for synthesis, place and route, simulation and equivalence. Their versions and which step each runs are in `tools/README.rst`, and everything that names them is in `tools/`. The flow uses OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD for pictures and constraint checks, Yosys, Verilator, KLayout, and Python 3 with pytest.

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
