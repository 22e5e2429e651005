Sign-off, seventh full pass: both releases signed off
=====================================================

Passes 5 and 6 left one item open in each release: the first mutant draw was caught 25 of 30 times against a bar of 26. Survivors 9, 14 and 15 change no output, but each breaks the clock gating of a macro, and no run looked at the macro clocks. The specification now gives the rules that hold at the macro pins (``doc/interface.rst``, "Macro clock gating", G1 to G8), and the testbench's ``clock_gating`` run checks them at every macro model's A_CLK and A_MEN pins, at RTL and on both netlists (``runs/simulation.rst``). The run takes the place of the blanking run, whose frames and checks are its first part, since the bench had its twelve runs. The RTL, the constraints, the flow and the locked limits are those of pass 6. The patch of release 1.1 was regenerated on the new bench, and the two mutant rows were removed from the pending list, which is now empty and deleted.

The seventh pass is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``6386162`` with an empty ``build/``. It took 79 min 38 s and exited 0. The release runs followed on the same build and gave the same mutant verdicts as the whole runs, ``signoff run signoff/gavelo_bin.toml --release --out build/signoff_release`` (started when 1.0's sign-off had ended, beside the rest of the pass) and ``signoff run signoff/gavelo_bin_eco1.toml --release --out build/signoff_eco1_release``.

Verdicts:

=========================================  ==========================================  ==============
Run                                        Verdict                                     Time
=========================================  ==========================================  ==============
Release 1.0, ``signoff/gavelo_bin.toml``   SIGNOFF PASS, 29 checks passed              26 min
Release 1.1, ``gavelo_bin_eco1.toml``      SIGNOFF PASS, 30 checks passed              29 min
Release run of 1.0                         SIGNOFF PASS, 30 checks passed              17 min 9 s
Release run of 1.1                         SIGNOFF PASS, 31 checks passed              13 min 41 s
=========================================  ==========================================  ==============

The whole runs write ``runs/signoff.csv`` under ``--record``, so their record check is not applicable there. Both release runs compared their figures with it. The rows that the pass wrote equal the committed ones, so the file did not change.

Lines from the reports of release 1.0::

    PASS  bench        16 of 16 items passed, 101 s
    PASS  gatesim      24 of 24 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 354 s
            note: all: set aside by rule, without proof, and redrawn: 18. ...
            note: survivor 3 (all): rtl/gb_acc4.sv:164: u_acc4.partial[30] inverted ...
            note: survivor 11 (all): rtl/gb_window.sv:70: ... in the logic of u_window.frame_first
    PASS  drc          3 of 3 items passed, 1561 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gavelo_bin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines from the reports of release 1.1::

    PASS  frozen       15 of 15 items passed, 222 s
            note: netlist: frozen.except allows 30 changes
    PASS  gatesim      24 of 24 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 528 s
            note: survivor 3 (all): .../eco/src/rtl/gb_acc4.sv:164: u_acc4.partial[30] inverted ...
            note: survivor 11 (all): .../eco/src/rtl/gb_window.sv:70: ... in the logic of u_window.frame_first
    PASS  drc          3 of 3 items passed, 1729 s
    SIGNOFF PASS gavelo_bin_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

and of the release runs::

    PASS  mutants      2 of 2 items passed, 455 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gavelo_bin: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gavelo_bin_eco1: 31 passed; not applicable: rebuilt, levels, faults

Mutants
-------

=====================  =================  =================  ==================  ==================
Figure                 Pass 6, 1.0        Pass 6, 1.1        Pass 7, 1.0         Pass 7, 1.1
=====================  =================  =================  ==================  ==================
First draw             25 of 30           25 of 30           28 of 30            28 of 30
Control draw           18 of 20           18 of 20           18 of 20            18 of 20
Survivors, first       3, 9, 11, 14, 15   3, 9, 11, 14, 15   3, 11               3, 11
Survivors, control     98, 99             98, 99             98, 99              98, 99
Mutant 18              set aside          proved             set aside           proved
Verdict                OPEN (mutants)     OPEN (mutants)     PASS                PASS
=====================  =================  =================  ==================  ==================

Mutants 9, 14 and 15 fail the ``clock_gating`` run and no other. Where mutant 18 is left a survivor, as on a slower machine in the past, the first draw gives 27 of 30, still above the bar (``runs/mutants.rst``).

Repeated builds
---------------

The RTL and layout inputs are those of pass 6, and the pass gave the same files:

==========================  ====================  ====================
File                        Pass 6                Pass 7
==========================  ====================  ====================
1.0 synthesized netlist     ``6fe08663e8a3cc99``  ``6fe08663e8a3cc99``
1.0 routed DEF              ``55186d49b6a24192``  ``55186d49b6a24192``
1.0 final netlist           ``7175907577bde7ae``  ``7175907577bde7ae``
1.0 filled GDS              ``e53734c5a3001828``  ``e53734c5a3001828``
1.1 resynthesized netlist   ``562aff3cdb644a34``  ``562aff3cdb644a34``
1.1 routed DEF              ``72c3adfb7e08726b``  ``72c3adfb7e08726b``
1.1 final netlist           ``56e8da96d1a97fa4``  ``56e8da96d1a97fa4``
1.1 filled GDS              ``61f3407c24baaa58``  ``61f3407c24baaa58``
==========================  ====================  ====================

Every slack, power, area and wire figure of both releases equals pass 6's (``runs/signoff.csv``): setup +0.739 ns and hold +0.085 ns in 1.0.

Own checks
----------

Every own check of both releases passed within the pass: the scan shift on the routed netlists (``SCAN SHIFT PASS: 8 chains, 2176 edges at 40.0 ns``), the reset X checks on RTL, synthesized and layout netlists, outline, decap and fill (91.91%), spares (3.83% in 1.0, 3.81% in 1.1, farthest cell 98.2 um), TopMetal2 spacing, supply points, the macro clock lead, the static drop, 1.1's register comparison (0 registers differ) and the hand-off of each release (runs H6 and H7). Every file of both hand-off manifests has the sum of pass 6 (H4 and H5, ``runs/handoff.rst``).

Not checked
-----------

- The gate-level runs of the bench take 87 to 89 s a start on the routed netlist, over the 40 s that the bench keeps at RTL, mainly in the ``apb`` and ``reset_sweep`` runs. This was so before the ``clock_gating`` run, which adds about 4 s. The gatesim check has no time bar of its own and passed.
- Mutants 9, 14 and 15 were shown failing on the synthesized netlist of each hand-made change. No mutant was placed and routed.
- The gates of the beat registers, the lanes and the accumulator logic have no rule at the pins, so control survivor 99 stays.
- Survivors 3 and 11 have a reading against the RTL in ``runs/mutants.rst``, not a proof.
