Sign-off, second full pass
==========================

The second whole ``signoff run`` was made on the layout of run L7 (``runs/layout.rst``): synthesized netlist sha256 ``6fe08663e8a3cc99``, routed DEF ``2942cec91290bd4e``, filled GDS ``43f3e3535295f00e``, all made from the frozen RTL of commit ``aaa9bd6``. It ran in a clean clone of commit ``c3ec3da`` (27 minutes, the DRC deck 23 of them). A third run on the same layout, in the project tree at commit ``56dc9a7`` with ``--record``, wrote ``runs/signoff.csv`` and ended::

    PASS  lock         ...
    OPEN  mutants      1 of 2 items passed, 312 s
    PASS  drc          3 of 3 items passed, 1330 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gavelo_bin (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of the second run below.

Verdict of the second run: SIGNOFF FAIL, 27 checks passed; failed: record (no ``runs/signoff.csv`` yet); open: mutants. The lock check was not applicable in the clone, which has no locked folder beside it.

Since the first pass
--------------------

=======================  ==============================  ==================================
Item                     Pass 1                          Pass 2
=======================  ==============================  ==================================
Checks passed            18                              27
gatesim, equiv, rtl,     could not run: a spare tie      pass
structure, crossings,    cell and its net shared a
power, ir                name
parasitics               415 nets partly annotated       pass
DRC markers              14,525 (fill spacing and        0 (862 rules and density)
                         density, TopMetal2 pins off
                         grid)
Setup, slow corner       +0.596 ns                       +0.437 ns
Hold, fast corner        +0.052 ns                       +0.066 ns
Mutants, first draw      23 of 30                        24 of 30
=======================  ==============================  ==================================

The fixes were the spare tie nets' own names, fill drawn clear of the design's shapes with denser tiles where density was short, TopMetal2 tap pins on the manufacturing grid, narrower Metal5 straps, rebuilt reset trees and chain heads in the pixel domain (``runs/layout.rst``, runs L5 to L7).

Figures
-------

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.437 ns     +1.529 ns     +0.297 ns     +0.066 ns
bist     +0.437 ns     +1.529 ns     +0.297 ns     +0.066 ns
shift    +12.317 ns    +16.291 ns    +0.292 ns     +0.066 ns
capture  +12.317 ns    +16.291 ns    +0.292 ns     +0.066 ns
=======  ============  ============  ============  ============

- Power on the sustained workload: 52.3 mW at the typical corner (clock 12.5 mW, macros 3.9 mW).
- Static drop at that power: 0.189% on VDD (2.27 mV) and 0.18% on VSS, fed at the ten TopMetal2 taps of each rail; 1.25 times the power gives 0.24% against the 2% target.
- Clocks: latency 2.87 ns, register skew 0.41 ns, port-register skew 0.21 ns, clock-pin slew 57 ps at the typical corner.
- Layout: cell area 671,791 um2 without decap and fill, 55.6% utilization, wire length 3.37 m on Metal2 to Metal5, 312,900 vias, 0 router markers, 0 antenna violations, LVS clean with the SRAMs as black boxes.

Excerpt of the report::

    PASS  gatesim      24 of 24 items passed, 187 s
    PASS  power        4 of 4 items passed, 265 s
    OPEN  mutants      1 of 2 items passed, 287 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  rtl          7 of 7 items passed, 392 s
    PASS  lvs          11 of 11 items passed, 527 s
    PASS  ir           2 of 2 items passed, 580 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  drc          3 of 3 items passed, 1387 s
    SIGNOFF FAIL gavelo_bin (not signed off): 27 passed; failed: record; open: mutants

Not checked by this run, or open
--------------------------------

- The kit's DRC deck run alone on the GDS reports 9,728 Metal1 pin shapes off the 5 nm grid, all inside the kit's SRAM layouts (``runs/layout.rst``); the sign-off treats the kit's macros as black boxes and does not count them.
- The project's decap and fill check fails: 55,184 sites under the hard placement blockages of the macro halos hold neither decap nor fill. Decap covers 83.8% of the free area. The fix is to lift those blockages before decap and fill placement.
- The four-state reset check on the layout netlist finds ``scan_out`` unknown after reset, since most chains end on a flop without reset; the fix is to gate each ``scan_out`` with ``test_mode`` in the stitch script.
