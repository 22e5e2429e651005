Release 2.2: BIST results at an exit before done
================================================

Release 2.2 is release 2.1 with one RTL change in the memory BIST controller, laid out again with release 2.1's flow settings and signed off at release 2.1's limits.

Fault and mend
--------------

The controller loads ``mbist_fail`` and the fail map at ``DRAIN_CAPTURE``, eight cycles before ``mbist_done`` rises at ``DRAIN_END``, so that a read which shows BIST_DONE high never pairs it with a stale fail bit. When ``mbist_en`` fell in those eight cycles, the sequencer went from the drain to EXIT and nothing cleared the two results until the end of the next entry. With a stuck bit in every macro model, an exit 3 to 10 ``pix_clk`` cycles before ``mbist_done`` would have risen left ``mbist_fail`` high, STATUS at LOADED and BIST_FAIL and BIST_FAIL_MAP at 0xFFF, against the specification's rule for an exit before ``mbist_done``. Releases 1.0 to 2.1 all have it, since release 2.1's ``fail_clear``, ``fail_load`` and the fail map's clock gate kept the same load and clear.

``eco/release_2_2.patch``, applied after release 2.1's patch, adds the exit from the drain to ``fail_clear``. That term already clears ``mbist_fail`` and opens the fail map's gate with a zero data input, so one OR term covers the flag and every bit of the map. Results still settle before ``mbist_done`` rises, so the pairing holds.

Test
----

The patch adds ``bist_late_exit`` to the bench. It measures one complete run (5,145 ``pix_clk`` edges from ``mbist_en`` to ``mbist_done``), then lowers ``mbist_en`` 1 to 12 cycles before ``mbist_done`` would rise, one entry each, and checks ``mbist_done``, ``mbist_fail``, STATUS bits 2 to 4 and BIST_FAIL_MAP after each exit: all zero where the test did not complete, the complete result where it did. It fails if fewer than ten of the exits 3 to 12 cycles early end before ``mbist_done``.

============================  ==========================================  ==========================================
Exit before ``mbist_done``    Release 2.1's RTL (2.2's bench)             Release 2.2's RTL
============================  ==========================================  ==========================================
1 and 2 cycles                test completes, full result, passes         test completes, full result, passes
3 to 10 cycles                ``mbist_fail`` 1, BIST_FAIL_MAP 0xFFF,      all zero, passes
                              STATUS[4:2] 100, one error each
11 and 12 cycles              all zero, passes                            all zero, passes
Verdict                       BENCH FAIL, 8 errors                        BENCH PASS
============================  ==========================================  ==========================================

These are the simulator's runs at 6.25 ns with ``+sram_fault=all`` (``make r22-late-exit``) and with ``+sram_fault=mixed`` after ``bist_fault`` in the same run, and Verilator's at 6.25 and 7.1429 ns with ``+sram_fault=all`` on the test as it stood before it took ``mixed``. Each run takes about 2 s. A copy of the test that moved every exit ten cycles later failed on its own guard (no exit 3 to 12 cycles early ended before ``mbist_done``), and the test stops on any fault argument other than ``all`` or ``mixed``.

Layout (M1)
-----------

``make r22-layout`` in the working tree took the patched RTL to the filled GDS in 21 min, on release 2.1's flow settings (``LOW_POWER=1``, tied pixel-clock spare flops, hold margin 0.065 ns, 51% at the floorplan) and 2.1's die, pins and taps. Flat synthesis at the highest effort gave 21,262 cells against release 2.1's 21,126, with the same 5,701 registers: the one new term moved the mapping of the whole netlist, so the layout is new throughout and no figure of 2.1 carries over. Release 2.1 rebuilt beside it with the netlist and routed DEF of pass 10 (``69ead02f7893d519``).

=====================================  ================  ================
Figure (flow's final report)           2.1, L5           2.2, M1
=====================================  ================  ================
Logic cells                            29,272            28,845
Hold cells (of which at macro inputs)  423 (271)         225 (136)
Utilization                            53.64%            53.45%
Spare cells, share of cell area        4.90%             4.53%
Setup, func, slow corner               +0.332 ns         +0.414 ns
Hold, least, fast corner               +0.064 ns         +0.058 ns
Router markers, antenna violations     0, 0              0, 0
=====================================  ================  ================

The routed DEF's sha256 begins ``184c927309c191d5``. Adding the test to the patch later resynthesized the same netlist, and the layout was not redone.

Sign-off (M2, M3)
-----------------

M2, the whole sign-off of M1 at commit ``e4719e6``, failed one item and was stopped in the DRC: ``design`` allows a bench at most 12 runs, and the patch had added ``bist_late_exit`` as a 13th. Every other check that ended had passed. The test now also takes ``+sram_fault=mixed``, whose complete result is the same fail map 0xFFF, and runs after ``bist_fault`` in that test's run, so the bench keeps its 12 runs.

M3 is ``signoff run signoff/gavelo_bin_160mhz_lp_22.toml --record`` on M1 in the working tree at commit ``e5a64a0`` (56 min, beside sign-off pass 11)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 17 (all): ... u_ingress.beat_valid stuck at 1 in 'beat_valid & beat_pad', in the logic of u_ingress.row_end
            note: survivor 18 (all): ... u_ingress.parked_cfg[36] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 5)
    SIGNOFF PASS gavelo_bin_160mhz_lp_22: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  =======================  =======================
Figure (sign-off)                          2.1, pass 10             2.2, M3
=========================================  =======================  =======================
Power, sustained workload, typical corner  35.75 mW                 35.39 mW
Setup, func and bist, slow corner          +0.336 ns                +0.400 ns
Setup, fast corner                         +0.972 ns                +1.004 ns
Hold, least over modes, fast corner        +0.061 ns                +0.058 ns
Hold, slow corner                          +0.186 ns                +0.155 ns
Cells at synthesis                         21,126                   21,262
Cell area                                  615,822 um2              610,279 um2
RTL coverage, lines and branches           99.6%, 99.5%             99.8%, 99.7%
Mutants caught, first draw and control     28 of 30, 20 of 20       28 of 30, 20 of 20
Router and deck markers                    0, 0                     0, 0
=========================================  =======================  =======================

The survivors are release 2.1's two. Survivor 17 changes no output and its proof runs under a fixed CPU limit (``runs/mutants.rst``). Survivor 18 is killed by the own case (``make r22-parked-weight``), which passes 2.2's RTL and fails the mutant, while the locked case passes it.

M4 is ``signoff run ... --release`` on M1 in the working tree at commit ``98d5a20``, which holds M3's rows of ``runs/signoff.csv``. A first attempt at 21:04 ran beside three other sign-off runs and failed only its routing check, on a time-out of the checker (``openroad had not finished after 30 minutes``); it was stopped. Run again at 21:59 beside one other, it passed in 41 min::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gavelo_bin_160mhz_lp_22: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal M3's, with the same mutant draw (28 of 30, survivors 17 and 18, 20 of 20 in control).

Own checks and hand-off
-----------------------

In the working tree after M3, ``make r22-own-checks`` passed the scan chain trace and shift (8 chains, 2,176 edges at 40 ns), the reset X checks on the RTL, the synthesized and the layout netlists, the outline (51% at the floorplan), decap and fill (93.96% of the free area), spares (4.53%, farthest cell 128.5 um), TopMetal2 spacing, the supply points and the macro clock lead (1.043 to 1.180 ns). ``make measure-clock`` gave a mean ``pix_clk`` insertion delay of 2.090 ns at the slow corner and 0.875 ns at the fast one over 5,388 registers, with 0.272 and 0.145 ns of skew, and ``make measure-ir-drop`` 0.216% on VDD and 0.146% on VSS at 1.25 times the workload power. ``make r22-port-paths`` passed: setup at least +0.403 ns (``px_data[9]`` to ``u_ingress.data_low[9]``, func and bist, slow corner) and hold at least +0.056 ns (``px_data[25]`` to ``u_ingress.data_high[25]``, every mode, fast corner). ``make handoff-r22`` wrote and checked the views (run H11, ``runs/handoff.rst``).

Not run in the working tree, and not tried
------------------------------------------

- The insertion-delay check and the abstract comparison need release 2.0's measured clock and release 1.0's abstract, which the working tree did not hold. Sign-off pass 11 ran both from a clean checkout: INSERTION PASS (2.090 ns against 2.0's 2.577 ns) and ABSTRACT MATCH (263 pins, 20 tap shapes), with SIGNOFF PASS for the whole run and every own check and hand-off file as in the working tree (``runs/signoff_pass11.rst``).
- No metal-only change was tried for this mend. The new term changes the enable of the fail map's clock gate as well as register data inputs, and the change script of release 1.1 maps only changed register data inputs onto spares. The new layout keeps 2.1's die, pins and taps and lost no timing (setup +0.400 ns against 2.1's +0.336 ns).
