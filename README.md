# Gavelo-BIN

Gavelo-BIN is the pixel binning and multi-resolution output engine of a stacked 3-megapixel machine-vision sensor's logic die. Four 12-bit Bayer pixels enter each cycle from the hybrid-bond field, and the full-resolution, 2x2-binned and 4x4-binned images leave on one 96-bit AXI4-Stream toward the CSI-2 packetizer. It is one flat hard block, `gavelo_bin`, in IHP SG13G2 at 140 MHz at the slow corner, with about 30,000 cells and twelve SRAM macros. Release 2.0 is its 160 MHz grade, release 2.1 is that grade with its idle register banks behind clock gates, and release 2.2 is release 2.1 with its memory BIST results cleared at an exit before `mbist_done`. Release 2.2 is the one to hand off.

![Floorplan of the routed layout](doc/layout.png)

The picture is the routed layout of run L13 (`runs/layout.rst`), release 1.0, with the signal wiring left out: the line-buffer (LB0 to LB7), accumulator (ACC0, ACC1) and staging (STG0, STG1) SRAM macros in blue, the logic cells as a light fill, the TopMetal1 (orange) and TopMetal2 (magenta) ring and straps with the supply taps in yellow on the north and south edges, and the signal pins in cyan with their spans named outside each edge. The 160 MHz grade's layout L3 is drawn the same way in `doc/layout_160mhz.png`, release 2.1's layout L5 in `doc/layout_160mhz_lp.png` and release 2.2's layout M1 in `doc/layout_160mhz_lp_22.png`.

**Release 2.2, release 2.1 with its BIST results mended: signed off.** Release 2.2 is layout M1 of `runs/release_22.rst`: release 2.1's RTL with `eco/release_2_2.patch` after it, which clears `mbist_fail` and BIST_FAIL_MAP when `mbist_en` falls in the drain, before `mbist_done`, laid out again with 2.1's flow settings on its die, pins and taps. The patch adds the bench test `bist_late_exit`, which fails release 2.1's RTL at the exits 3 to 10 cycles before `mbist_done` and passes 2.2's (`make r22-late-exit`). Its whole sign-off M3 at release 2.1's limits (`signoff/gavelo_bin_160mhz_lp_22.toml`, with `--record`, in the working tree at commit `e5a64a0`) gave SIGNOFF PASS with 29 checks passed, the lock among them: 35.39 mW, setup +0.400 ns, hold +0.058 ns. Its own checks, port paths (setup +0.403 ns, hold +0.056 ns) and hand-off passed in the working tree. Its `--release` run M4 in the working tree at commit `98d5a20` gave SIGNOFF PASS with 30 checks passed, the lock and the record among them. Sign-off pass 11, from a clean checkout of `98d5a20` (`runs/signoff_pass11.rst`), rebuilt 2.2 with the same netlist, routed DEF and GDS and gave SIGNOFF PASS with 30 checks passed, the lock and the record among them. Its own checks, port paths, late-exit test, insertion delay (2.090 ns against 2.0's 2.577 ns), hand-off (the same 17 sums) and abstract comparison with 1.0's passed in the pass.

**Releases 1.0 to 2.1 keep the BIST fault that 2.2 mends.** An exit that the `mbist_en` synchronizer takes in the last eight cycles before `mbist_done` would rise leaves `mbist_fail`, STATUS.BIST_FAIL and BIST_FAIL_MAP as the test found them until the next entry (`doc/interface.rst`, "Release 2.2"). Their RTL, testbench and sign-off are unchanged.

**Release 2.1, the low-power grade: signed off at 35.75 mW.** Release 2.1 is layout L5 of `runs/lowpower_21.rst`: release 2.0 with 83 clock gates on the idle register banks of 1.1's RTL (`eco/release_2_1.patch`), on 2.0's die, pins, taps and port budgets. Sign-off pass 10, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `7a261b1` (`runs/signoff_pass10.rst`), built all four releases and gave SIGNOFF PASS for 2.1 with 29 checks passed, the lock among them: 35.75 mW on the sustained workload against the goal of 48.0 mW and 2.0's 60.56 mW, setup +0.336 ns and hold +0.061 ns. Its own checks, port paths (setup +0.338 ns, hold +0.060 ns), insertion delay (2.296 ns, 0.281 ns shorter than 2.0's), hand-off and abstract comparison passed in the pass, and its `--release` run on the pass's build gave SIGNOFF PASS with 30 checks passed, the lock and the record among them.

**Release 2.0, the 160 MHz grade: signed off.** Release 2.0 is layout L3 of `runs/grade_160mhz.rst`: release 1.1's function with `pix_clk` at 6.25 ns (160 MHz) on release 1.0's die, pins and supply taps, without an RTL change. Pass 10 rebuilt it with the netlist, routed DEF, GDS and hand-off sums of pass 8 and gave SIGNOFF PASS with 29 checks passed, the lock among them (60.56 mW, setup +0.235 ns, hold +0.003 ns). Its own checks, hand-off and abstract comparison with 1.0 passed in the pass, and its `--release` run on the pass's build gave SIGNOFF PASS with 30 checks passed, the lock and the record among them.

**Release 1.1: signed off.** Release 1.1 is the metal-only change E1 on the routed database of release 1.0 (`runs/eco1.rst`): CTRL resets to `0x00000001`, so the block sends the full-resolution plane alone until firmware commits another CTRL, and ID reads `0x47420002`. Nothing else changes at the ports or in the registers. Eight spare cells and 39 nets changed, on Metal1 to Metal4, with no cell added, removed or moved. Pass 10 rebuilt it with the same sums and gave SIGNOFF PASS with 30 checks passed, the lock and the frozen layout of 1.0 among them. Its own checks and hand-off passed in the pass, and its `--release` run on the pass's build gave SIGNOFF PASS with 31 checks passed, the lock, the frozen layout and the record among them.

**Release 1.0: signed off.** Release 1.0 is layout L13. Pass 10 rebuilt it with the netlist, routed DEF, GDS and hand-off sums of passes 6 to 9 and gave SIGNOFF PASS with 29 checks passed, the lock among them (52.37 mW, setup +0.739 ns, hold +0.085 ns). Its own checks and hand-off passed in the pass, and its `--release` run on the pass's build gave SIGNOFF PASS with 30 checks passed, the lock and the record among them. The figures of releases 1.0 to 2.1 come from pass 10 of commit `7a261b1` unless a table or row names another run (`runs/signoff_pass10.rst`). The later commits add own checks, trials, records, release 2.2 and sentences of the specification, and change no RTL, testbench, constraint, flow or layout input of those releases. Pass 11 rebuilt their netlists, routed DEFs and GDS with the same sums. Release 2.2's figures come from its runs M3 and M4 and from pass 11 (`runs/release_22.rst`, `runs/signoff_pass11.rst`).

## Targets and results

Release 1.0. Figures from sign-off pass 5 on layout L13, made from the frozen RTL of `aaa9bd6` with the testbench, constraints, flow and sign-off configuration of commit `e5b5c61`, unless the row names another source. Passes 6, 7 and 8 (commits `e759d81`, `6386162` and `0fb2903`) rebuilt L13 with the same netlist and routed DEF and repeated every figure of this table (`runs/signoff_pass6.rst`, `runs/signoff_pass7.rst`, `runs/signoff_pass8.rst`), as did passes 9 and 10 (commits `3ac821f` and `7a261b1`). The mutant row and the clock gating row come from pass 7, and pass 8 repeated them.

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
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 90% (18 of 20); 27 of 30 where the check leaves mutant 18 a survivor | sign-off mutants, `runs/mutants.rst` |
| Macro clock gating | rules G1 to G8 at the macro pins | every rule holds at RTL and on both netlists; mutants 9, 14 and 15 fail the run | sign-off bench and gatesim, `+test=clock_gating` |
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

## Release 1.1

Release 1.1 is the metal-only change E1 on the routed database of 1.0 (`runs/eco1.rst`), built in pass 6 from commit `e759d81` (`runs/signoff_pass6.rst`) and signed off in passes 7 and 8 from commits `6386162` and `0fb2903` (`runs/signoff_pass7.rst`, `runs/signoff_pass8.rst`), which made the same files. The RTL, model, testbench and specification changes are the patch `eco/release_1_1.patch`, which `make` applies to a copy of 1.0; the frozen design of 1.0 stays as it was. The sign-off configuration `signoff/gavelo_bin_eco1.toml` includes the locked limits of 1.0 and freezes 1.0's layout.

| Target | Limit | Release 1.1 (passes 6 to 8) | Source |
|---|---|---|---|
| ID and CTRL reset | `0x47420002`, `0x00000001` | read after every reset; a frame after both resets with no COMMIT leaves on the full-resolution plane alone, and a COMMIT of 0x7 brings all three planes back | sign-off bench, `+test=resets,reset_values` |
| Metal-only change | no cell added, removed, moved or resized; base layers unchanged | 0, 0, 0, 0; base layers, placement, pins, outline, clock tree and Via4 to TopMetal2 unchanged; 39 nets rerouted on Metal1 to Metal4 | sign-off frozen and goals |
| Spares used | the nearest free ones, found in the map | six inverters and two XOR gates from groups 33, 40, 41, 42, 43, 55 and 56; 78 of 85 groups keep a full set | `flow/eco.tcl`, `make measure-spares` |
| Equivalence | the routed netlist equal to the patched RTL | equal (equiv, rtl); 0 of 5,701 registers differ from the resynthesis | sign-off equiv and rtl, `make eco-check` |
| Setup, every mode | met at 140 MHz | +0.739 ns (func and bist, slow), as 1.0; shift and capture +10.86 ns | sign-off slack |
| Hold, every mode | met | +0.085 ns (fast), as 1.0 | sign-off slack |
| Rewired registers | met | setup at least +2.652 ns (slow), hold at least +0.306 ns (fast) | `make eco-paths` |
| Static IR drop per rail | 2% at 1.25 times | 0.271% VDD, 0.217% VSS | sign-off ir |
| Antenna, DRC, LVS | clean | 0 antenna, 0 DRC markers with density, LVS clean | sign-off |
| Own checks | pass | scan shift, reset X checks, outline, decap 91.91%, spares 3.81%, TopMetal2, supply points, macro clock lead 1.178 to 1.249 ns | `make signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; survivors 3, 11 and 98, 99 | sign-off mutants (pass 7) |

Verdict (pass 10): SIGNOFF PASS, 30 checks passed, the lock and the frozen layout of 1.0 among them. The `--release` run on the pass's build: SIGNOFF PASS with 31 checks passed, the lock, the frozen layout and the record among them.

## Release 2.0: 160 MHz grade

Release 2.0 is a new base-layer build of release 1.1's function with `pix_clk` at 6.25 ns, on release 1.0's floorplan, pins and supply taps, so that it takes 1.0's place in the chip (`doc/plan.rst`, "Speed grade: 160 MHz"; `runs/grade_160mhz.rst`). `SPEED_GRADE=160` selects its period and port budgets in the constraints, and its flow repairs setup to 0.2 ns and hold to 0.05 ns, with no padding of ends that already meet hold. No RTL change was needed. Figures from sign-off pass 8 on layout L3, commit `0fb2903`, unless the row names another source; pass 10 (commit `7a261b1`) rebuilt L3 with the same sums and repeated them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode, slow and fast corners | met at 160 MHz | +0.235 ns (func and bist, slow), +0.949 ns (fast); shift and capture +12.45 ns | sign-off slack |
| Hold, every mode, both corners | met | +0.003 ns (shift and capture, fast, `scan_in[6]` to the head of chain 6), +0.005 ns (func and bist, fast), +0.128 ns (slow) | sign-off slack |
| Path classes | 0.2 ns at sign-off, the flow's margin on release 1.0 | every class +0.235 ns or more (register to register +0.235, south inputs +0.290, north ports +0.360) | `make path-classes` on the sign-off extraction, run L3 |
| Cells at synthesis | 62,000 ceiling | 29,614 (29,602 by the sign-off's count) at the highest effort | `runs/grade_160mhz.rst`; sign-off size |
| Die | 2,201.28 x 1,375.92 um | 2,201.28 x 1,375.92 um | sign-off goals |
| Abstract and taps | release 1.0's | 263 pins and 20 tap shapes equal to 1.0's | `make compare-abstract` |
| Macro area | 894,000 to 896,000 um2 | 894,860 um2 | sign-off goals |
| Row time, sustained workload | at most 512 cycles a row | 512 | sign-off bench |
| Full-resolution latency | at most 5 cycles | 5 | sign-off bench |
| RTL coverage | 90% lines and branches | 99.6% lines, 99.5% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 90% (18 of 20); survivors 3, 11, 98 and 99 as in 1.0 | sign-off mutants |
| Static IR drop per rail | 2% at 1.25 times the workload power | 0.336% on VDD, 0.252% on VSS (0.269% and 0.202% at 60.6 mW); estimates, SRAMs as abstracts | sign-off ir, `make measure-ir-drop` |
| Antenna, DRC and LVS after fill | clean, no waivers | 0 antenna, 0 DRC markers with density, LVS clean (SRAMs as black boxes) | sign-off antenna, drc, lvs |
| Decap and filler | every free site; decap in half the free area | 0 empty sites, decap 92.10% of the free area | `make measure-decap-fill` |
| Spare cells | 2% of cell area, every cell within 150 um | 4.06%, farthest cell 97.7 um; 30 free flops on the register clock in 15 groups beside the register block | `make measure-spares` |
| TopMetal2 spacing | 5 um between wide lines over 50 um | passes | `make measure-topmetal2` |
| Macro clock lead | about 1 ns ahead of the flops | 1.178 to 1.264 ns at the slow corner | `make measure-clock` |
| Insertion delay and skew | hand-off figures | `pix_clk` 2.58 ns mean latency, 0.38 ns skew (slow); 1.07 ns, 0.14 ns (fast); release 1.0: 2.50, 0.29, 1.04, 0.11 ns | `make measure-clock` |
| Scan chains | eight, balanced to one flop | shift simulation passes through all eight | `make scan-sim` |
| No control output unknown after reset | four-state simulation | passes on RTL, synthesized and layout netlists | `make xcheck`, `make xcheck-layout` |
| Hand-off views | GDS, abstract, netlist, Liberty at both corners for func and shift, SPEF, SDC by mode, spare map, IR report | written and checked, with a spare clock map; models within 13.8 ps of flat timing; host read passes | `make handoff-grade` |

Verdict (pass 10): SIGNOFF PASS, 29 checks passed, the lock among them; its own checks, hand-off and abstract comparison passed in the pass. The `--release` run on the pass's build: SIGNOFF PASS, 30 checks passed, the lock and the record among them.

## Release 2.1: low-power build of the 160 MHz grade

Release 2.1 is release 2.0 with its idle register banks behind 83 clock gates (`eco/release_2_1.patch` after 1.1's patch, `doc/plan.rst`, "Low-power grade: release 2.1"; `runs/lowpower_21.rst`). It keeps 2.0's die, pins, taps, macros, clocks and port budgets, and nothing changes at the ports or in the registers. Its flow (`LOW_POWER=1`) times each corner with wire values fitted to the sign-off's extraction, ties the pixel-clock spare flops' clock pins low and spaces the tree's buffers 300 um apart. Figures come from layout L5: its whole sign-off S2 with `--record` in the working tree at commit `3ac821f`, and sign-off pass 10 from a clean checkout of commit `7a261b1`, which rebuilt L5 with the same netlist, DEF and GDS and repeated every figure but the mutant draw's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, sustained workload, typical corner | at most 48.0 mW | 35.75 mW (release 2.0: 60.56 mW) | sign-off power |
| Setup, every mode, slow and fast corners | met at 160 MHz | +0.336 ns (func and bist, slow), +0.972 ns (fast); shift and capture +12.86 ns | sign-off slack |
| Hold, every mode, both corners | met | +0.061 ns (func and bist, fast), +0.063 ns (shift and capture, fast), +0.186 ns (slow) | sign-off slack |
| Path classes | 0.2 ns at sign-off | every setup endpoint +0.336 ns or more | sign-off slack |
| Port paths | 0.05 ns of setup and hold, every mode and corner | setup +0.338 ns, hold +0.060 ns (`px_data[21]` to `u_ingress.data_high[21]`) | `make lp-port-paths` |
| Insertion delay, slow corner | at most 0.15 ns longer than 2.0's 2.577 ns | 2.296 ns, 0.281 ns shorter; fast corner 0.952 ns | `make lp-insertion-check` on `make measure-clock` |
| Cells at synthesis | 62,000 ceiling | 21,126 | sign-off size |
| Die, abstract and taps | release 2.0's and 1.0's | 2,201.28 x 1,375.92 um; 263 pins and 20 tap shapes equal to 1.0's | sign-off goals, `make compare-abstract-lp` |
| RTL coverage | 90% lines and branches | 99.6% lines, 99.5% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 in S2 (survivor 18), 28 of 30 in pass 10 (survivors 17 and 18); 20 of 20 in control | sign-off mutants; survivor 18 killed by the own case (`make lp-parked-weight`) |
| Static IR drop per rail | 2% at 1.25 times the workload power | 0.205% on VDD, 0.151% on VSS | sign-off ir, `make measure-ir-drop` |
| Antenna, DRC and LVS after fill | clean, no waivers | clean | sign-off antenna, drc, lvs |
| Spare cells | 2% of cell area, every cell within 150 um | 4.90%; 170 pixel-clock flops tied off, 30 on the register clock | `make measure-spares` |
| Macro clock lead | 0.71 to 1.56 ns | 1.008 to 1.147 ns at the slow corner | `make measure-clock` |

Verdict (pass 10): SIGNOFF PASS, 29 checks passed, the lock among them; its own checks, port paths, insertion delay, hand-off and abstract comparison passed in the pass. The `--release` run on the pass's build: SIGNOFF PASS, 30 checks passed, the lock and the record among them, with 29 of 30 mutants caught. S2 and its `--release` run in the working tree gave the same verdicts.


## Release 2.2: release 2.1 with its BIST results mended

Release 2.2 is release 2.1 with one RTL change (`eco/release_2_2.patch` after 2.1's patch, `runs/release_22.rst`): an exit from the BIST drain, before `mbist_done` rises, clears `mbist_fail` and every bit of the fail map, which the controller loads eight cycles before `mbist_done`. Results still settle before `mbist_done` rises, so a read that shows BIST_DONE high never pairs it with a stale fail bit. Nothing else changes at the ports or in the registers, ID included. The flow settings, die, pins, taps, macros, clocks and port budgets are release 2.1's, and the layout M1 is new, since flat synthesis mapped the whole netlist afresh (21,262 cells against 21,126). It is signed off at release 2.1's locked limits by its own configuration. Figures from the whole sign-off M3 in the working tree at commit `e5a64a0` and the own checks after it, unless the row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Exit before `mbist_done` | `mbist_done`, `mbist_fail`, STATUS bits 2 to 4 and BIST_FAIL_MAP zero | zero after exits 3 to 12 cycles before `mbist_done`, complete result after exits 1 and 2; release 2.1's RTL fails at 3 to 10 | sign-off bench (`+test=bist_fault,bist_late_exit +sram_fault=mixed`), `make r22-late-exit` |
| Power, sustained workload, typical corner | at most 48.0 mW | 35.39 mW (2.1: 35.75 mW) | sign-off power |
| Setup, every mode, slow and fast corners | met at 160 MHz | +0.400 ns (func and bist, slow), +1.004 ns (fast); shift and capture +13.29 ns | sign-off slack |
| Hold, every mode, both corners | met | +0.058 ns (every mode, fast), +0.155 ns (slow) | sign-off slack |
| Port paths | 0.05 ns of setup and hold, every mode and corner | setup +0.403 ns (`px_data[9]` to `u_ingress.data_low[9]`), hold +0.056 ns (`px_data[25]` to `u_ingress.data_high[25]`) | `make r22-port-paths` |
| Insertion delay, slow corner | at most 0.15 ns longer than 2.0's 2.577 ns | 2.090 ns; fast corner 0.875 ns (2.1: 2.296 and 0.952 ns) | `make r22-insertion-check` on `make measure-clock` (pass 11) |
| Die, abstract and taps | release 2.0's and 1.0's | 2,201.28 x 1,375.92 um; 263 pins and 20 tap shapes equal to 1.0's | sign-off goals, `make compare-abstract-r22` (pass 11) |
| Cells at synthesis | 62,000 ceiling | 21,262 | sign-off size |
| RTL coverage | 90% lines and branches | 99.8% lines, 99.7% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (survivors 17 and 18, as 2.1's); 20 of 20 in control | sign-off mutants; survivor 18 killed by the own case (`make r22-parked-weight`) |
| Static IR drop per rail | 2% at 1.25 times the workload power | 0.216% on VDD, 0.146% on VSS | sign-off ir, `make measure-ir-drop` |
| Antenna, DRC and LVS after fill | clean, no waivers | clean | sign-off antenna, drc, lvs |
| Spare cells | 2% of cell area, every cell within 150 um | 4.53%, farthest cell 128.5 um | `make measure-spares` |
| Macro clock lead | 0.71 to 1.56 ns | 1.043 to 1.180 ns at the slow corner | `make measure-clock` |
| Scan, reset X checks, outline, decap, TopMetal2, supply points | pass | pass; decap 93.96% of the free area | `make r22-own-checks` |

Verdict (M3): SIGNOFF PASS, 29 checks passed, the lock among them. The `--release` run M4 in the working tree at commit `98d5a20`: SIGNOFF PASS, 30 checks passed, the lock and the record among them. Pass 11 from a clean checkout of `98d5a20`: SIGNOFF PASS, 30 checks passed, with every own check, the insertion delay, the hand-off and the abstract comparison (263 pins, 20 tap shapes equal to 1.0's).

Trial T1 (`flow/eco_tied_flop.tcl`, `flow/report_flop_use.tcl`, `flow/write_db_def.tcl`, `eco/tied_flop_trial.txt`, `make lp-flop-trial`) is a metal-only change on release 2.1's routed database. Release 2.2 needs none of it. Its files stay in the tree, outside `make signoff` and CI, and it ran at commit `090a01a` (`runs/lowpower_21.rst`).

## Hand-off views

`make handoff` writes the views of 1.0 into `build/handoff/`, `make handoff-eco` those of 1.1 into `build/handoff_eco1/` and `make handoff-grade` those of 2.0 into `build/handoff_160mhz/`, each with `gavelo_bin_manifest.txt` giving every file's sha256 and source. The sums of 1.0 and 1.1 are those of pass 6 (runs H4 and H5, `runs/handoff.rst`). A second clean clone of the same commit, pass 7 from commit `6386162` and pass 8 from commit `0fb2903` gave the same sums, every file of both manifests in pass 8. The sums of 2.0 are those of pass 8, and its in-tree layout L3 gave the same routed DEF. The sums of 2.1 are those of H9 on L5 in the working tree. Pass 10 (run H10) wrote the views of all four releases from one clean checkout of `7a261b1`, and every file of the four manifests came out with the sum below. `make handoff-r22` writes those of 2.2 into `build/handoff_160mhz_lp_22/`, and its sums are those of H11 on M1 in the working tree, which pass 11 wrote again file for file. The fill writes the GDS with zero time stamps, and the SPEF sums and sizes leave out the `*DATE` line, so they repeat from build to build. The GDS of release 1.0 in pass 5, `f34ff187be78b5b7`, carried the time of writing and differs from pass 6's in those records alone. `doc/integration.rst` tells the chip team how to use the views.

| File | 1.0, sha256 (first 16) | 1.1, sha256 (first 16) | 2.0, sha256 (first 16) | 2.1, sha256 (first 16) | 2.2, sha256 (first 16) |
|---|---|---|---|---|---|
| routed DEF, read by the sign-off | `55186d49b6a24192` | `72c3adfb7e08726b` | `b7906906ce2ba7a2` | `69ead02f7893d519` | `184c927309c191d5` |
| `gavelo_bin.gds` | `e53734c5a3001828` | `61f3407c24baaa58` | `b79c0688e346839d` | `3b76ee60cbefec94` | `52eb507e5cdb735a` |
| `gavelo_bin.lef` | `5e94dea1e12f1926` | `5e94dea1e12f1926` | `074441fc21658263` | `63a6af1f16c40b36` | `95089d1a84edcd9e` |
| `gavelo_bin_func_slow.lib` | `cab62bc1e216b521` | `e480c023bd8f71f0` | `0c5054ea6ec31b9e` | `c9b8bd8f80069b4d` | `b9f430bcf9f2b8dd` |
| `gavelo_bin_func_fast.lib` | `2e486d1142866a43` | `477a66a6e930a5ec` | `26bfae71b5fc1742` | `aaecf65b0ce5b318` | `1ec333035c17f7f5` |
| `gavelo_bin_shift_slow.lib` | `ee77296ad00454a1` | `ffdd7cf17fb002db` | `339acc98e31025c5` | `341f680e84820144` | `ad7a3c506f07ecef` |
| `gavelo_bin_shift_fast.lib` | `bfb3dbac040cf9df` | `96027012dea02833` | `b76e5c1e40422056` | `e06ab27b275ad8bb` | `675f6e6ed56bfe95` |
| `gavelo_bin.v` | `7175907577bde7ae` | `56e8da96d1a97fa4` | `4d2903e0ee61930a` | `4b075c7afd4ecfa1` | `334d5cc3c27694a0` |
| `gavelo_bin_slow.spef` (less `*DATE`) | `eac8454e9dc73ba3` | `09006771c7d81c53` | `33d71cb591f0044d` | `d6606f76a8579efc` | `d835fa94220efa2b` |
| `gavelo_bin_fast.spef` (less `*DATE`) | `e39c1eadb2750f4e` | `1d625cbef23c1388` | `48d079cad0718a7a` | `fd9788efe0bbe4ae` | `8c6793a550944d77` |
| `gavelo_bin_func.sdc` | `9453ddd55b7b9239` | `4edd9794c4e9da0a` | `654caf8d59c12f89` | `ca3327e8873d62fb` | `2740dd95ea5491cc` |
| `gavelo_bin_shift.sdc` | `2b10020e4b8c0ff8` | `c23b529cce279efc` | `055741cc69372316` | `d45b4ad10e3bcf0c` | `16321f83a2b02638` |
| `gavelo_bin_bist.sdc` | `69198e7ff69e822b` | `2721d53f15105a13` | `e3775e227c39b93f` | `9ca8eae9dbd29aa4` | `188b517dd19a65fe` |
| `gavelo_bin_capture.sdc` | `d2b5e73fed01f728` | `f30f496e9eb05c67` | `6cbfc942a571143e` | `67fcf7be0c566436` | `b211fb76754154b1` |
| `gavelo_bin_spares.txt` | `9b30b3fb9fabdd12` | `f067a60d081fc622` | `4af3007c339d16b7` | `e278c8b710ed45f6` | `0867a80d2c3beff4` |
| `gavelo_bin_spare_groups.txt` | `13d3990c99b6fe0b` | `13d3990c99b6fe0b` | `e23b68829f446561` | `1e5ea6f627082b86` | `f3e1f2260a8c8f24` |
| `gavelo_bin_spare_clocks.txt` | none | none | `e8cc01cd57130d5f` | `b33bcd6e034bcb46` | `748808e9520324a2` |
| `gavelo_bin_ir_drop.txt` | `1a0b8dff49944d95` | `7eda7020174a97e4` | `10552e21c422eb25` | `687cce2bf92dc90a` | `d0f2cde3c5d33818` |

## What is closed and what is open

RTL freeze is declared from commit `aaa9bd6` on, with the outline fixed at a die of 2,201.28 x 1,375.92 um and a core of 2,140.80 x 1,315.44 um (`doc/plan.rst`); later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification (`doc/interface.rst`), the plan with its derived budgets (`doc/plan.rst`), the review tables (`doc/design_review.rst`), the RTL, the reference model and the testbench with its checks of the macro clock gating, constraints for the func, shift, capture and bist modes at both speed grades, synthesis, floorplan, power grid, scan, clock tree, routing, finishing and the filled GDS, the hand-off views with their checks and the integration notes (`doc/integration.rst`), the metal-only change of release 1.1 with its own sign-off configuration, the 160 MHz grade with its own configuration, abstract comparison and register-clock spares, release 2.1 with its clock gates, fitted wire values, tied spare clocks, port-path and insertion-delay checks and its own configuration, release 2.2 with the BIST results cleared at an exit before `mbist_done`, its late-exit test and its own configuration, the own checks that every clock gate closes and opens (1.0, 1.1, 2.1, 2.2) and that the own case kills mutant 18 of 2.1 and 2.2, and CI (44 steps, 21 min 39 s on a clean clone of `516d3fd`). `make signoff` rebuilds all five releases from a clean checkout and runs each one's sign-off, own checks and hand-off. In pass 10 (commit `7a261b1`, 3 h 15 min) all four gave SIGNOFF PASS, every own check and hand-off passed, every netlist, routed DEF, GDS and hand-off file kept its sum, and the four `--release` runs on its build passed: the lock, timing in every mode and corner, electrical rules, equivalence, gate-level simulation, coverage and mutants, crossings, power and drop, DRC with density, LVS, antennas, the outline goals and the record, and for 1.1 the frozen layout of 1.0. Release 2.2 gave SIGNOFF PASS in its whole run M3, its `--release` run M4 and pass 11 from a clean checkout, with every own check and hand-off passing.

Open:

- No whole `make signoff` of the newest commit ran to the end. Pass 11 (`runs/signoff_pass11.rst`) rebuilt all five layouts from a clean checkout with the sums of pass 10 and M1 and signed off release 2.2. Its whole sign-offs of 1.0 and 2.0 were stopped by the kernel when the machine ran out of memory with four sign-off runs up at once, after every check that had ended had passed. Releases 1.0 to 2.1 keep the verdicts of pass 10 (commit `7a261b1`). CI passed on clean clones of `e5a64a0` and `516d3fd`, after which only the README changed.
- Releases 1.0 to 2.1 keep the BIST fault that 2.2 mends: an exit in the last eight cycles before `mbist_done` leaves `mbist_fail`, STATUS.BIST_FAIL and BIST_FAIL_MAP set until the next entry. Their RTL and testbench are frozen, and firmware for them must read the results only while `mbist_done` is high (`doc/integration.rst`).
- Release 2.2 reads the same ID as releases 1.1 to 2.1 (`0x47420002`), so software cannot tell 2.2 from 2.1 by a register read.
- The `bist_late_exit` test drives `mbist_en` a fixed 1 ns after a `pix_clk` edge, so it meets each cycle of the window once. A fall close to the edge, which the synchronizer can take a cycle later, is not swept, and the test reads the results only after each exit, not during the drain.
- The mend was made by a new layout, not by a metal-only change on release 2.1's routed database: release 1.1's change script maps changed register data inputs only, and the new term also drives the fail map's clock-gate enable (`runs/release_22.rst`).
- Release 2.2's draw in M3 left release 2.1's two survivors, 17 and 18, with 28 of 30. Survivor 18 is killed by the own case on 2.2's RTL (`make r22-parked-weight`, in CI).
- Release 2.1's mutant draw moves with the machine's load like 1.0's: survivor 17 of pass 10, `u_ingress.beat_valid` stuck at 1 in `beat_valid & beat_pad`, is the fault that changes no output and whose proof has a fixed CPU limit (below); S2 gave 29 of 30 and pass 10, beside a release run, 28 of 30, both above the bar.
- Release 2.1's mutant draw leaves survivor 18, a weight bit of the parked configuration stuck at 0, in the sign-off's count, since the testbench and its cases are locked. The locked markers case gives that weight 7, whose bit 3 is 0. The project's own case `tests/cases/parked_weight` sets it to 9 and kills the mutant in the simulator (`make lp-parked-weight`, in CI; `runs/mutants.rst`), outside the sign-off.
- Release 2.1's wire values are fitted to release 2.0's extraction. Refitted to L5's own (run R1, `runs/lowpower_21.rst`), Metal3's capacitance comes out 9.8% lower and the wire resistances within 0.5% by layer, so the flow's estimates before routing are a little heavier than the sign-off's extraction. The flow's final report on L5 was within 4 ps of the sign-off's setup and hold, and the refit was not put into the flow.
- Release 2.0's worst hold is +0.003 ns (shift and capture, fast corner, `scan_in[6]` to the head of chain 6) and +0.005 ns in func. It is positive and repeats exactly, but leaves almost nothing in hand; the flow saw +0.035 ns on its own extraction (`runs/grade_160mhz.rst`).
- The grade's south-input registers are clocked about 0.15 ns before the reference register at the slow corner and 0.12 ns after it at the fast corner. A tree that brings them to the mean at both corners, such as a centre-fed trunk, was not tried, and the grade's insertion delay is 0.08 ns longer than 1.0's at the slow corner.
- Release 1.1's metal-only change script takes only inverters and XOR gates. Release 2.1's tied pixel-clock spare flops were brought into use only in trial T1 (`flow/eco_tied_flop.tcl`, `make lp-flop-trial`, `runs/lowpower_21.rst`): two copies of registers routed clean and arrived with their registers by the layout tool's own extraction, and the trial was not taken through the sign-off. The grade's register-clock spare flops have no change script (`doc/design_review.rst`, H1). Releases 1.0 and 1.1 have no register-clock flops.
- Mutant 18's verdict moves with the machine's load: the check's proof of it runs under a fixed 12 s CPU limit that it needs 10 to 12 s of, so it is proved, set aside or left a survivor, and no setting of the configuration lengthens that limit. The first draw then gives 28 or 27 of 30, both above the bar (`runs/mutants.rst`). Survivors 3 and 11, and 98 and 99 in the control draw, have a reading against the RTL there, not a proof.
- The gates of the beat registers, the lanes and the accumulator logic have no rule that can be seen at the macro pins. The own gate check (`make gate-closing`, `runs/simulation.rst`, in CI) shows that every gate of 1.0, 1.1 and 2.1 closes and opens in the bench's runs, and fails with the full-resolution gate held open (mutant 99 of 1.0's control draw). When a gate closes is checked only at the macro pins (`doc/design_review.rst`, H4).
- The project's own equivalence target (`make eq`, `make lp-eq`) serves placed netlists only. On release 2.1's routed DEF it ended inconclusive (exit 2, 2,210 registers of the reference left unmatched), on L5 as on trial T1's change; the sign-off's equivalence check passes on both (`runs/lowpower_21.rst`, T1).
- The bench's gate-level runs take 87 to 89 s a start on the routed netlist, over the 40 s that the bench keeps at RTL (`runs/simulation.rst`).
- The change of 1.1 touches Metal4 and Via3 as well as Metal1 to Metal3: three touched nets had Metal4 wire, and the router moved one untouched net onto Via3 (`runs/eco1.rst`).
- The kit's DRC deck run alone reports 9,728 off-grid Metal1 pin shapes inside the kit's SRAM layouts, which the sign-off treats as black boxes.
- The timing model writer leaves the derates out of its delay arcs and the reconvergence credit out of its pulse widths; `flow/model_fixes.tcl` corrects the written models, and `make compare-models` holds them to flat timing (`tools/README.rst`). There is no typical-corner model.
- No chip has placed and routed the block; the host read in `make handoff` routes its pins and times four paths (`doc/integration.rst`).

## Building

| Command | Result |
|---|---|
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, coverage and mutants, the patched copy of 1.1 with its configuration's lock, design and bench, the lock, design and bench of the grade and of releases 2.1 and 2.2, the reset X checks of 2.1 and 2.2, 2.2's late-exit test on 2.1's and 2.2's RTL, the flows of 1.0, the grade, 2.1 and 2.2 through global placement with their checks, equivalence of each placed netlist, early sign-off of each, and every own check on its bad input |
| `make synth` | `build/synth/gavelo_bin.synth.v` |
| `make place` | the flow through detailed placement, with slow-corner timing of func and bist in `build/flow/reports/` |
| `make layout` | the clock tree, routing, GDS with fill, and `doc/layout.png` |
| `make eco` | release 1.1: the patched copy (`build/eco/src`), its resynthesis, the plan, the metal-only change on the final database of 1.0, its GDS with fill and the register comparison (`build/flow/eco1/`) |
| `make grade-synth`, `make grade-place`, `make grade-layout` | release 2.0: the copy of 1.1's sources at 6.25 ns (`build/grade_160mhz/`), its synthesis, and its flow on 1.0's floorplan in `build/flow_160mhz/`, with `doc/layout_160mhz.png` |
| `make signoff` | all five releases: the layouts, each release's whole sign-off run, scan shift, reset X checks, measurements and hand-off views, and the grade's abstract against 1.0's (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make grade-own-checks`, `make handoff-grade`, `make compare-abstract` | the grade's own checks, its hand-off views in `build/handoff_160mhz/`, and its abstract and taps against 1.0's |
| `make lp-synth`, `make lp-place`, `make lp-layout` | release 2.1: the copy of 1.1's sources with `eco/release_2_1.patch` (`build/grade_160mhz_lp/`), its synthesis, and its flow with `LOW_POWER=1` in `build/flow_160mhz_lp/`, with `doc/layout_160mhz_lp.png` |
| `make lp-own-checks`, `make lp-port-paths`, `make lp-insertion-check`, `make handoff-lp`, `make compare-abstract-lp` | release 2.1's own checks, the least setup and hold of its port paths in every mode and corner, its insertion delay against 2.0's, its hand-off views in `build/handoff_160mhz_lp/`, and its abstract and taps against 1.0's |
| `make r22-synth`, `make r22-place`, `make r22-layout` | release 2.2: the copy of 1.1's sources with `eco/release_2_1.patch` and `eco/release_2_2.patch` (`build/grade_160mhz_lp_22/`), its synthesis, and its flow with release 2.1's settings in `build/flow_160mhz_lp_22/`, with `doc/layout_160mhz_lp_22.png` |
| `make r22-own-checks`, `make r22-port-paths`, `make r22-insertion-check`, `make handoff-r22`, `make compare-abstract-r22` | release 2.2's own checks, port paths, insertion delay against 2.0's, hand-off views in `build/handoff_160mhz_lp_22/`, and abstract and taps against 1.0's |
| `make r22-late-exit` | the bench's `bist_late_exit` test with a stuck bit in every macro model, on 2.2's RTL (must pass) and on 2.1's (must fail at the exits 3 to 10 cycles before `mbist_done`) |
| `make gate-closing`, `make eco-gate-closing`, `make lp-gate-closing`, `make r22-gate-closing` | every run of the bench with a monitor in each clock gate, for 1.0, 1.1, 2.1 and 2.2: each gate must close and open (`runs/simulation.rst`) |
| `make lp-parked-weight`, `make r22-parked-weight` | the locked bench's markers run on the own case `tests/cases/parked_weight`, on 2.1's or 2.2's RTL and with mutant 18's fault (`runs/mutants.rst`) |
| `make lp-flop-trial` | trial T1: two tied spare flops of 2.1 brought into use by a metal-only change on its routed database, with their timing (`runs/lowpower_21.rst`); no release reads it |
| `make path-classes` | setup endpoints below a threshold by path class, on any layout database and extraction |
| `make handoff`, `make handoff-eco` | the hand-off views of 1.0 in `build/handoff/` and of 1.1 in `build/handoff_eco1/`, from each final database and sign-off run, with the models against flat timing and the host read, described in `doc/integration.rst` |
| `make eco-paths` | setup and hold at the registers that the change rewired, from 1.1's sign-off extraction |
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
| `signoff/` | the sign-off configurations of the four releases and the specification's locked limits |
| `eco/` | the patch of release 1.1 to the RTL, model, testbench and specification of 1.0, release 2.1's patch of clock gates after it, release 2.2's patch of the BIST results and its bench test after that, and the plan of trial T1 |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run records |
| `tools/` | tool-specific scripts and settings |
