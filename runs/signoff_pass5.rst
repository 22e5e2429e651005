Sign-off, fifth full pass
=========================

The fifth pass is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``e5b5c61`` with an empty ``build/``. It synthesized the frozen RTL, made layout L13 with the
1.6:1 die, the Metal5 straps off the logic and ``mbist_en`` timed in func, ran the whole
sign-off on the filled GDS, then the scan shift simulation, the reset X checks, every
measurement and ``make handoff`` with the models against flat timing and the host read (run
H3, ``runs/handoff.rst``). It took 35 min 8 s, 23 of them in the sign-off, and exited 0. The figures it recorded are in
``runs/signoff.csv``.

The build repeated L13 exactly: netlist sha256 ``6fe08663e8a3cc99``, routed DEF
``55186d49b6a24192``, the same as in ``runs/layout.rst``.

Verdict: SIGNOFF OPEN, 28 checks passed; open: mutants (``signoff/pending``). Not signed off.
The clone stood beside the reference copy of the limits, so the lock check ran and passed.

Figures
-------

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.739 ns     +1.745 ns     +0.281 ns     +0.087 ns
bist     +0.739 ns     +1.745 ns     +0.281 ns     +0.087 ns
shift    +10.859 ns    +15.757 ns    +0.281 ns     +0.085 ns
capture  +10.859 ns    +15.757 ns    +0.281 ns     +0.085 ns
=======  ============  ============  ============  ============

Against pass 4 on L12, setup at the slow corner rose from +0.717 to +0.739 ns and hold at the
fast corner from +0.064 to +0.085 ns, so no margin was given away. Slow-corner hold fell from
+0.333 to +0.281 ns, on a scan path inside the staging registers (``u_packer.stg_din[89]`` to
``u_packer.stg_din[87]``), which the fast corner's +0.087 ns bounds. The worst setup path is
again the release of the pixel reset from its synchronizer, now to the enable of the staging
macros' clock gate (``u_pix_reset_sync.stage2`` to ``u_packer.u_stg_gate.u_cell_macro/GATE``,
func, slow corner). The worst hold path at the fast corner runs from ``scan_in[5]`` to a scan
input of the packer FIFO, which every mode times.

- Outline: die 2,201.28 x 1,375.92 um, 3,028,785 um2, aspect 1.5999; core 2,140.80 x
  1,315.44 um; 53.14% at the floorplan and 55.5% at the end.
- Power on the sustained workload: 52.4 mW at the typical corner (clock 12.8 mW, macros
  3.9 mW).
- Static drop: 0.216% (2.60 mV) on VDD and 0.173% on VSS at that power, 0.271% and 0.217% at
  1.25 times, against 2%, fed at the twenty taps of L13.
- Clocks: ``pix_clk`` latency 2.50 ns at the slow corner, register skew 0.29 ns, port-register
  skew 0.15 ns, clock-pin slew 64 ps.
- Layout: cell area 668,928 um2 without decap and fill, 3.30 m of wire on Metal2 to Metal5
  (3.46 m on L12), 308,332 vias, 0 router markers, 0 antenna violations, 0 DRC markers with
  density, LVS clean with the SRAMs as black boxes.
- Function: bench and gate-level simulation pass on the synthesized and the final netlist;
  coverage 99.6% of lines and 98.8% of branches; mutants 25 of 30 (bar 26) and 18 of 20
  (bar 14).

Excerpt of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        84 of 84 items passed, 106 s
    PASS  clocks       26 of 26 items passed, 188 s
    OPEN  mutants      1 of 2 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  ir           2 of 2 items passed, 474 s
    PASS  lvs          11 of 11 items passed, 484 s
    PASS  routing      6 of 6 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1385 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gavelo_bin (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Own checks in the same run
--------------------------

Every one passed::

    SCAN SHIFT PASS: 8 chains, 2176 edges at 40.0 ns
    XCHECK PASS: 11 control outputs known through and after reset     (RTL, synthesized and layout netlists)
    OUTLINE PASS: die aspect 1.592 to 1.608, die area 3025000 to 3045000 um2, floorplan utilization 53% within 1 point
    DECAP AND FILL PASS: every free site filled, decap 91.91% of the free area (at least 50%)
    SPARE CELLS PASS: 3.83% of the cell area (at least 2%), every cell within 150 um of a group
    TOPMETAL2 SPACING PASS: no line wider than 5 um runs over 50 um within 5 um of another
    POWER SOURCES PASS: every source on its own tap of its net
    CLOCK PASS: macro clock pins 0.71 to 1.56 ns ahead of the mean register at the slow corner in bist, func
    IR DROP PASS: every rail within 2.0% at 1.25 times the workload power
    VIEWS PASS
    MODELS PASS: 6 models within the tolerance of flat timing
    HOST READ PASS     (four models)

The SRAM clock pins lead the mean register by 1.181 to 1.252 ns at the slow corner and 0.474
to 0.514 ns at the fast corner, and the farthest cell is 98.2 um from a spare group. The
hand-off views of this run (H3) and their checks are described in ``runs/handoff.rst``.

Release run
-----------

Release 1.0 is this build. After ``make signoff``, one ``signoff run signoff/gavelo_bin.toml
--release --out build/signoff_release`` ran on the same clone and build, in 12 min 6 s. At a
release nothing may stay open, so the mutant item, which ``signoff/pending`` lists, fails::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        84 of 84 items passed, 99 s
    FAIL  mutants      1 of 2 items passed, 259 s
    PASS  drc          3 of 3 items passed, 722 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL gavelo_bin (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Verdict of the release run: SIGNOFF FAIL, 29 checks passed, failed: mutants (25 of 30 caught
against 26). Every other check passed, the record among them, which compared the run with the
figures that pass 5 had just written. The DRC check ran the kit's deck without its extra rules,
as it does at a release of over 10,000 cells; pass 5 ran them and found no marker.
