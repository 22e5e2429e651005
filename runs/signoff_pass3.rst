Sign-off, third full pass
=========================

The third whole ``signoff run`` was made in the project tree, with the RTL, testbench, constraints and configuration of commit ``4e8f1fa``, with ``--record`` on the layout of run L10 (``runs/layout.rst``): frozen netlist sha256 ``6fe08663e8a3cc99``, routed DEF ``495fb99323b4c0be``, filled GDS ``e588d6333a69ec44``. It took 23 minutes. Its figures are in ``runs/signoff.csv``.

Verdict: SIGNOFF OPEN, 28 checks passed; open: mutants (``signoff/pending``). Not signed off.

Two earlier attempts on layouts L8 and L9 failed and were not kept: L8 filled the halo rows and broke NW.b1 at the macro edges (784 markers), and on L9 a repair had taken out the buffers in front of the ``scan_out`` ports (``electrical``, ``port_buffers``). Both are described in ``runs/layout.rst``.

Figures
-------

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.818 ns     +1.715 ns     +0.296 ns     +0.080 ns
bist     +0.818 ns     +1.715 ns     +0.296 ns     +0.080 ns
shift    +10.901 ns    +15.618 ns    +0.293 ns     +0.068 ns
capture  +10.901 ns    +15.618 ns    +0.293 ns     +0.068 ns
=======  ============  ============  ============  ============

- Power on the sustained workload: 53.4 mW at the typical corner (clock 13.6 mW, macros 3.9 mW).
- Static drop: 0.216% (2.60 mV) on VDD and 0.177% on VSS at that power, 0.271% and 0.221% at 1.25 times, against 2% (``make measure-ir-drop``).
- Clocks: latency 2.44 ns at the slow corner, register skew 0.31 ns, port-register skew 0.15 ns, clock-pin slew 54 ps (the sign-off's clocks figures). ``make measure-clock`` puts the SRAM clock pins 1.03 to 1.36 ns ahead of the mean register at the slow corner.
- Layout: cell area 672,901 um2 without decap and fill, 55.6% utilization, 3.44 m of wire on Metal2 to Metal5, 313,280 vias, 0 router markers, 0 antenna violations, 0 DRC markers from 862 rules with density, LVS clean with the SRAMs as black boxes.
- Function: bench and gate-level simulation pass on the synthesized and the final netlist; coverage 99.6% of lines and 98.8% of branches; mutants 24 of 30 (bar 26) and 18 of 20 (bar 14).

Excerpt of the report::

    PASS  electrical   37 of 37 items passed, 96 s
    PASS  slack        84 of 84 items passed, 103 s
    PASS  gatesim      24 of 24 items passed, 153 s
    OPEN  mutants      1 of 2 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  lvs          11 of 11 items passed, 480 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  drc          3 of 3 items passed, 1283 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN gavelo_bin (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same layout
-----------------------------

The scan shift simulation (eight chains, 5 x 713 and 3 x 712), the reset X check on the RTL, the synthesized and the layout netlist, and the outline, spare-cell and TopMetal2 measurements pass. The decap and fill check fails on 55,184 sites under the hard placement blockages of the macro halos, which hold neither decap nor fill.
