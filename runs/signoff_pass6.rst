Sign-off, sixth full pass: releases 1.0 and 1.1
================================================

The sixth pass is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``e759d81`` with an empty ``build/``. It synthesized the frozen RTL and made layout L13 (release 1.0), then copied the design, applied ``eco/release_1_1.patch``, synthesized the patched copy and made the metal-only change E1 on L13's final database (release 1.1, ``runs/eco1.rst``). It then ran, for each release in turn, the whole sign-off, the scan shift simulation, the reset X checks, every measurement and the hand-off views (runs H4 and H5, ``runs/handoff.rst``), each into folders of its own. It took 74 min 49 s, about 25 min of it in each sign-off, and exited 0. The figures of both runs are in ``runs/signoff.csv``, 1.0's under ``gavelo_bin`` and 1.1's under ``gavelo_bin_eco1``.

Verdicts:

- Release 1.0 (``signoff/gavelo_bin.toml``): SIGNOFF OPEN, 28 checks passed; open: mutants.
- Release 1.1 (``signoff/gavelo_bin_eco1.toml``): SIGNOFF OPEN, 29 checks passed, among them ``frozen``; open: mutants.
- Release run of 1.1 (``signoff run signoff/gavelo_bin_eco1.toml --release --out build/signoff_eco1_release``, same clone and build, 13 min 23 s): SIGNOFF FAIL, 30 checks passed, the record of pass 6 among them; failed: mutants, the only item that fails.

Neither release is signed off. The clone stood beside the reference copy of the limits, so both lock checks ran and passed.

Repeated builds
---------------

The build repeated L13: synthesized netlist ``6fe08663e8a3cc99``, routed DEF ``55186d49b6a24192`` and final netlist ``7175907577bde7ae``, the sums of pass 5. Every slack, drop, decap, spare and clock figure of 1.0 equals pass 5's (``runs/signoff_pass5.rst``), and the views of H4 equal those of H3 but for the GDS and SPEF sums below.

The fill now writes the GDS with zero time stamps, and the manifest sums each SPEF without its ``*DATE`` line. A second clean clone of ``e759d81`` (``make layout eco``, 19 min) gave the same files:

==========================  ====================  ====================  ==================
File                        Pass 6                Second clone          Pass 5
==========================  ====================  ====================  ==================
1.0 routed DEF              ``55186d49b6a24192``  ``55186d49b6a24192``  ``55186d49b6a24192``
1.0 filled GDS              ``e53734c5a3001828``  ``e53734c5a3001828``  ``f34ff187be78b5b7``
1.1 routed DEF              ``72c3adfb7e08726b``  ``72c3adfb7e08726b``
1.1 filled GDS              ``61f3407c24baaa58``  ``61f3407c24baaa58``
1.1 resynthesized netlist   ``562aff3cdb644a34``  ``562aff3cdb644a34``
==========================  ====================  ====================  ==================

The GDS of pass 5 carried the time of writing in its 275 library and structure records. With those records zeroed it sums to ``e53734c5a3001828``, the GDS of pass 6, so the two differ in their time stamps alone. The LEF, models, netlist and SDCs carry no date.

Figures
-------

Worst slack in ns, release 1.1 and, in brackets, release 1.0 of the same pass:

=======  ===================  ===================  ===================  ===================
Mode     Setup, slow          Setup, fast          Hold, slow           Hold, fast
=======  ===================  ===================  ===================  ===================
func     +0.739 (+0.739)      +1.745 (+1.745)      +0.281 (+0.281)      +0.087 (+0.087)
bist     +0.739 (+0.739)      +1.745 (+1.745)      +0.281 (+0.281)      +0.087 (+0.087)
shift    +10.859 (+10.859)    +15.757 (+15.757)    +0.281 (+0.281)      +0.085 (+0.085)
capture  +10.859 (+10.859)    +15.757 (+15.757)    +0.281 (+0.281)      +0.085 (+0.085)
=======  ===================  ===================  ===================  ===================

The own checks of 1.1, on E1 with its own sign-off folder:

=========================  ===================================================================
Check                      1.1 (pass 6)
=========================  ===================================================================
register comparison        ``make eco-check``: 0 of 5,701 registers differ from the resynthesis
scan shift                 8 chains (5 x 713, 3 x 712), 2,176 edges at 40 ns, passes
reset X checks             patched RTL, resynthesized netlist and E1's netlist pass
outline                    die 2,201.28 x 1,375.92 um, 1.5999:1, 53.14% at the floorplan
decap and fill             every free site filled, decap 91.91% of the free area
spares                     3.81% free, farthest cell 98.2 um, 8 in use, 78 of 85 groups full
TopMetal2 spacing          passes
supply points              every source on its own tap
clock                      macro clock lead 1.178 to 1.249 ns (slow), skew 0.287 ns (slow)
static drop                0.216% (VDD) and 0.173% (VSS) at 52.4 mW; 0.271% and 0.217% at 1.25x
=========================  ===================================================================

The mutant draw gave 25 of 30 for both releases. In 1.0 the proof of mutant 18 ran out of its CPU limit and the check set it aside, in 1.1 it was proved equivalent, and in both mutant 31 took its place and was caught (``runs/mutants.rst``).

Sign-off lines
--------------

Release 1.0:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 121 s
   OPEN  mutants      1 of 2 items passed, 260 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1483 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN gavelo_bin (not signed off): 28 passed; open: mutants

Release 1.1:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 167 s
   OPEN  mutants      1 of 2 items passed, 295 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF OPEN gavelo_bin_eco1 (not signed off): 29 passed; open: mutants

Release run of 1.1:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 239 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 798 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL gavelo_bin_eco1 (not signed off): 30 passed; failed: mutants

Notes
-----

- In pass 6 the change's stage ran a second time within 1.1's own checks, with the same DEF as a result (``runs/eco1.rst``). Commit ``0dd4bf9`` removes the cause. A ``make signoff`` without ``--record`` in a clean clone of ``0dd4bf9`` (75 min 47 s) ran the stage once, gave the GDS sums above for both releases a third time, and passed every own check and hand-off step of both releases. Its sign-offs gave SIGNOFF OPEN for 1.0 (29 passed, the record among them) and SIGNOFF FAIL for 1.1, whose record check found no row for ``gavelo_bin_eco1`` in that commit's ``runs/signoff.csv``, since pass 6's rows were committed after it. Its mutant draws gave 25 of 30 in both, with mutant 18 set aside in 1.0 and proved in 1.1.
- The record check compared nothing in this run, since it wrote the figures. A later run of either configuration is held to them.
