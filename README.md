# Gavelo-BIN

Gavelo-BIN is the pixel binning and multi-resolution output engine of a stacked 3-megapixel machine-vision sensor's logic die. Four 12-bit Bayer pixels enter each cycle from the hybrid-bond field, and the full-resolution, 2x2-binned and 4x4-binned images leave on one 96-bit AXI4-Stream toward the CSI-2 packetizer. It is one flat hard block, `gavelo_bin`, in IHP SG13G2 at 140 MHz at the slow corner, with about 30,000 cells and twelve SRAM macros.

![Routed layout](doc/layout.png)

The picture is the routed layout of run L10 (`runs/layout.rst`): line-buffer macros in stacks at the west and east edges, accumulator and staging macros in the north corners, logic in the centre column, Metal5 straps over the logic.

**Status: not signed off.** The whole sign-off run on the filled GDS of run L10 gives SIGNOFF OPEN: 28 checks pass, and the mutant score stays open in `signoff/pending`. The figures are recorded in `runs/signoff.csv` (`runs/signoff_pass3.rst`). One of the project's own checks also fails: empty sites under the macro halos.

## Targets and results

Figures from sign-off pass 3 (`runs/signoff_pass3.rst`, layout L10 made from the frozen RTL of `aaa9bd6`, with the RTL, testbench, constraints and sign-off configuration of commit `4e8f1fa`) unless the row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode, slow and fast corners | met at 140 MHz | +0.818 ns (func and bist, slow); shift and capture +10.9 ns | sign-off slack |
| Hold, every mode, both corners | met | +0.068 ns (shift and capture, fast); func and bist +0.080 ns | sign-off slack |
| Cells at the first synthesis | 31,000 planned, 62,000 ceiling | 30,441 at `NUM_LANES` = 6; 30,372 at freeze | `runs/synthesis.rst`; sign-off size |
| Outline | 1.6:1 at 53% | core 2,125.44 x 1,326.78 um (1.602:1), 53.07% at the floorplan | `make measure-outline` |
| Macro area | 894,000 to 896,000 um2 | 894,860 um2 | sign-off goals |
| Row time, sustained workload | at most 512 cycles a row | 512 | sign-off bench |
| Full-resolution latency | at most 5 cycles | 5 | sign-off bench |
| RTL coverage | 90% lines and branches | 99.6% lines, 98.8% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), 90% (18 of 20) | sign-off mutants; open, `runs/mutants.rst` |
| Static IR drop per rail | 2% at 1.25 times the workload power | 0.271% on VDD, 0.221% on VSS (0.216% and 0.177% at 53.4 mW) | sign-off ir, `make measure-ir-drop` |
| Antenna, DRC and LVS after fill | clean, no waivers | 0 antenna, 0 DRC markers (862 rules, density), LVS clean | sign-off antenna, drc, lvs |
| Metal and active fill | within the density rules | density deck clean | sign-off drc; `runs/layout.rst` |
| Decap and filler | every free site; decap in half the free area | decap 83.7% of the free area; 55,184 sites under macro halos empty | `make measure-decap-fill`; open |
| Spare cells | 2% of cell area, every cell within 150 um | 3.76%, farthest cell 99.9 um; map `build/flow/final/gavelo_bin.spares.txt` | `make measure-spares` |
| TopMetal2 spacing | 5 um between wide lines over 50 um | 5.000 um nearest | `make measure-topmetal2` |
| Macro clock lead | about 1 ns ahead of the flops | 1.03 to 1.36 ns at the slow corner | `make measure-clock` on the sign-off parasitics |
| Clock skew and insertion delay | reported | pix_clk 2.44 ns mean latency, 0.31 ns skew (slow); 1.03 ns, 0.12 ns (fast) | `make measure-clock` |
| Scan chains | eight, balanced to one flop | 5 x 713, 3 x 712; shift simulation passes | `make scan-sim`, `runs/simulation.rst` |
| No control output unknown after reset | four-state simulation | passes on RTL, synthesized and layout netlists | `make xcheck`, `make xcheck-layout` |

## What is closed and what is open

RTL freeze is declared from commit `aaa9bd6` on, with the outline fixed at a core of 2,125.44 x 1,326.78 um and a die of 2,185.92 x 1,387.26 um (`doc/plan.rst`); later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification (`doc/interface.rst`), the plan with its derived budgets (`doc/plan.rst`), the review table (`doc/design_review.rst`), the RTL, the reference model and the twelve-run testbench, constraints for the func, shift, capture and bist modes, synthesis, floorplan, power grid, scan, clock tree, routing, finishing and the filled GDS, and CI. Sign-off passes timing in every mode and corner, electrical rules, equivalence, gate-level simulation, crossings, power and drop, DRC with density, LVS and antennas.

Open:

- Mutants: 24 of 30 in the first draw against 26. Five survivors change no output under any input the specification allows, and the check did not prove them in its time-out (`runs/mutants.rst`, `signoff/pending`).
- Decap and filler: rows under the hard placement blockages of the macro halos are left empty. Filling them against the macro edges broke NW.b1 (run L8); the rows nearest each macro edge must be cut first.
- The kit's DRC deck run alone reports 9,728 off-grid Metal1 pin shapes inside the kit's SRAM layouts, which the sign-off treats as black boxes.
- `make signoff` has not been run end to end from a clean checkout; its parts were run one by one (`make layout`, the whole sign-off, the simulations and measurements).
- The hand-off views (abstract LEF, Liberty at both corners) are not generated yet; the GDS, netlist, SPEF (in the sign-off folder), SDC and spare-cell map are.

## Building

| Command | Result |
|---|---|
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, coverage and mutants, the flow through global placement with its checks, equivalence of the placed netlist, early sign-off |
| `make synth` | `build/synth/gavelo_bin.synth.v` |
| `make place` | the flow through detailed placement, with slow-corner timing of func and bist in `build/flow/reports/` |
| `make layout` | the clock tree, routing, GDS with fill, and `doc/layout.png` |
| `make signoff` | the layout, the whole sign-off run, then the scan shift, the reset X check and the measurements |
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
| `doc/` | specification, plan, review table |
| `runs/` | run records |
| `tools/` | tool-specific scripts and settings |
