# Gavelo-BIN

Gavelo-BIN is the pixel binning and multi-resolution output engine of a stacked 3-megapixel machine-vision sensor's logic die. Four 12-bit Bayer pixels enter each cycle from the hybrid-bond field, and the full-resolution, 2x2-binned and 4x4-binned images leave on one 96-bit AXI4-Stream toward the CSI-2 packetizer. It is one flat hard block, `gavelo_bin`, in IHP SG13G2 at 140 MHz at the slow corner, with about 30,000 cells and twelve SRAM macros.

![Placed layout](doc/placed.png)

The picture is the placed design of run R10 (commit `3884faf`): line-buffer macros in stacks at the west and east edges, accumulator and staging macros in the north corners, logic in the centre column.

**Status: not signed off.** The RTL, testbench, constraints and the flow through detailed placement are in place and meet their targets. Clock tree, routing, finishing, the filled GDS and the whole sign-off run are open.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixel clock, slow corner | 140 MHz, setup met in every mode | +0.772 ns setup in func and bist after placement, ideal clocks | run R10, `runs/placement.rst`, commit `3884faf` |
| Cells at the first synthesis | 31,000 planned, 62,000 ceiling | 30,483 (`NUM_LANES` = 6) | `runs/synthesis.rst`, run R10 |
| Outline | 1.6:1 at 53% utilization | core 2,125.44 x 1,326.78 um (1.602:1), 53.06% | run R10 |
| Macro area | 894,000 to 896,000 um2 | 894,860 um2 | `doc/plan.rst` |
| Row time, sustained workload | at most 512 cycles a row | 512 | `+test=workload`, sign-off bench at `3884faf` |
| Full-resolution latency | at most 5 cycles | 5 | `+test=latency`, sign-off bench at `3884faf` |
| RTL coverage | 90% lines and branches | 99.6% lines, 98.8% branches | sign-off coverage at `c7e8ddf` |
| Mutants caught | 85% of 30, 70% of 20 in control | 76.7% (23 of 30), 70% (14 of 20) | sign-off mutants at `c7e8ddf`; open |
| Equivalence, placed netlist to RTL | proved | proved | CI at `3884faf` |
| Hold, both corners | met in every mode | not measured after the clock tree | open |
| Static IR drop | 2% per rail at 1.25 times the workload power (1.6% at 1x) | not measured | open |
| Antenna, DRC, LVS after fill | clean, no waivers | not run | open |
| Metal and active fill | within the density rules | not run | open |
| Decap and filler | every free site, decap in half the free area | not run | open |
| Spare cells | 2% of cell area, 150 um reach | not run | open |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan with its derived budgets (`doc/plan.rst`), the review table (`doc/design_review.rst`), the RTL of every unit, the reference model and the twelve-run testbench, constraints for the func, shift, capture and bist modes, synthesis with the cell count, the floorplan, power grid, scan chains and placement, and CI.

Open, each listed in `signoff/pending` where the sign-off command judges it: the mutant score (7 survivors, some of which change no output in normal use), and everything from the clock tree on (routing, finishing, GDS, the whole sign-off run and the project's own layout measurements).

## Building

| Command | Result |
|---|---|
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, coverage and mutants, the flow through global placement with its checks, equivalence of the placed netlist, early sign-off |
| `make synth` | `build/synth/gavelo_bin.synth.v` |
| `make place` | the flow through detailed placement, with slow-corner timing of func and bist in `build/flow/reports/` |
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
