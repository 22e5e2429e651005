Sign-off, fourth full pass
==========================

The fourth pass is the first ``make signoff`` from a clean checkout: a fresh clone of commit
``1897e71`` with an empty ``build/``, run as ``make signoff SIGNOFF_FLAGS=--record``. It
synthesized the frozen RTL, made the layout (run L12's flow), ran the whole sign-off on the
filled GDS, then the scan shift simulation, the reset X checks, every measurement and
``make handoff``. It took 33 min 53 s, 23 of them in the sign-off, and exited 0. The figures
it recorded are in ``runs/signoff.csv``.

The build repeated L12 exactly: netlist sha256 ``6fe08663e8a3cc99``, routed DEF
``c4fefd10819a800a``, the same as in ``runs/layout.rst``. The filled GDS (``d54fe5a88f8c8d50``)
differs from L12's only in the time stamp that the merge writes.

Verdict: SIGNOFF OPEN, 27 checks passed; open: mutants (``signoff/pending``). Not signed off.
The lock check had no reference copy of the limits to compare beside the clean checkout and
reported not applicable; it passed in the whole sign-off run of the project tree on layout L12,
which had the same inputs and gave the same figures.

Figures
-------

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.717 ns     +1.687 ns     +0.333 ns     +0.064 ns
bist     +0.717 ns     +1.687 ns     +0.333 ns     +0.064 ns
shift    +10.525 ns    +15.613 ns    +0.305 ns     +0.064 ns
capture  +10.525 ns    +15.613 ns    +0.305 ns     +0.064 ns
=======  ============  ============  ============  ============

- Power on the sustained workload: 52.4 mW at the typical corner (clock 12.7 mW, macros
  3.9 mW).
- Static drop: 0.227% (2.72 mV) on VDD and 0.172% on VSS at that power, 0.284% and 0.215% at
  1.25 times, against 2% (``make measure-ir-drop``), fed at the twenty taps of L12.
- Clocks: ``pix_clk`` latency 2.76 ns at the slow corner, register skew 0.35 ns, port-register
  skew 0.20 ns, clock-pin slew 69 ps.
- Layout: cell area 672,823 um2 without decap and fill, 55.6% utilization, 3.46 m of wire on
  Metal2 to Metal5, 314,309 vias, 0 router markers, 0 antenna violations, 0 DRC markers with
  density, LVS clean with the SRAMs as black boxes.
- Function: bench and gate-level simulation pass on the synthesized and the final netlist;
  coverage 99.6% of lines and 98.8% of branches; mutants 25 of 30 (bar 26) and 18 of 20
  (bar 14).

Against pass 3, setup at the slow corner fell from +0.818 to +0.717 ns and fast-corner hold
from +0.068 to +0.064 ns. The layout changed in the halo rows (decap and fill) and at the
supply taps. The worst setup path is, as in pass 3, the release of the pixel reset from its
synchronizer to a BIST collar register (``u_pix_reset_sync.stage2`` to
``u_linebuf.g_lb[4].u_collar.macro_bist_men``, func, slow corner).

Excerpt of the report::

    PASS  electrical   37 of 37 items passed, 103 s
    PASS  slack        84 of 84 items passed, 110 s
    PASS  gatesim      24 of 24 items passed, 156 s
    OPEN  mutants      1 of 2 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  ir           2 of 2 items passed, 476 s
    PASS  lvs          11 of 11 items passed, 495 s
    PASS  routing      6 of 6 items passed, 673 s
    PASS  drc          3 of 3 items passed, 1355 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN gavelo_bin (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Own checks in the same run
--------------------------

Every one passed::

    SCAN SHIFT PASS: 8 chains, 2176 edges at 40.0 ns
    XCHECK PASS: 11 control outputs known through and after reset     (RTL, synthesized and layout netlists)
    OUTLINE PASS: aspect 1.6:1 within 1%, floorplan utilization 53% within 1 point
    DECAP AND FILL PASS: every free site filled, decap 91.86% of the free area (at least 50%)
    SPARE CELLS PASS: 3.76% of the cell area (at least 2%), every cell within 150 um of a group
    TOPMETAL2 SPACING PASS: no line wider than 5 um runs over 50 um within 5 um of another
    CLOCK PASS: macro clock pins 0.71 to 1.56 ns ahead of the mean register at the slow corner in bist, func
    IR DROP PASS: every rail within 2.0% at 1.25 times the workload power
    VIEWS PASS

The SRAM clock pins lead the mean register by 1.251 to 1.344 ns at the slow corner and 0.474
to 0.531 ns at the fast corner, and the farthest cell is 97.3 um from a spare group. The
hand-off views of this run are described in ``runs/handoff.rst``.
