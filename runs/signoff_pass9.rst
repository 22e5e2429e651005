Sign-off, ninth pass: four releases built and signed off
========================================================

Pass 9 adds release 2.1 to ``make signoff``. It is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``3ac821f`` with an empty ``build/``, beside the lock. A first clone of commit ``ced231c`` was stopped when release 2.1's RTL check failed in the working tree (``runs/lowpower_21.rst``, S1), and a second one of ``12c0a3e`` stopped after 39 min in release 2.1's layout, whose stage reports could not apply the fitted wire values of two corners in a one-corner session (fixed in ``3ac821f``). Neither got to a sign-off run.

Pass 9 signed off releases 1.0, 1.1 and 2.0 within the session, and the session's time ran out before it reached release 2.0's own checks and release 2.1, so it is not a whole pass of four releases. What it did:

- It built all four layouts from the empty folder. Every netlist, routed DEF and filled GDS of releases 1.0, 1.1 and 2.0 equals that of passes 6 to 8 (1.0: netlist ``6fe08663e8a3cc99``, DEF ``55186d49b6a24192``, GDS ``e53734c5a3001828``; 1.1: ``562aff3cdb644a34``, ``72c3adfb7e08726b``, ``61f3407c24baaa58``; 2.0: ``151422cc4ead0800``, ``b7906906ce2ba7a2``, ``b79c0688e346839d``). Release 2.1's are those of L5 in the working tree (netlist ``57a20c674716e726``, DEF ``69ead02f7893d519``, GDS ``3b76ee60cbefec94``).
- Release 1.0's whole run gave SIGNOFF PASS, 29 checks passed, the lock among them, with power 52.37 mW, setup +0.739 ns, hold +0.085 ns and mutants 28 of 30 (18 of 20 in control), and its rows of ``runs/signoff.csv`` came out as committed. Its own checks and hand-off passed, and all 16 files of its manifest have the sums of the README.
- Release 1.1's whole run gave SIGNOFF PASS, 30 checks passed, the lock and the frozen layout of 1.0 among them, and its rows came out as committed. Its own checks and hand-off passed, and all 16 files of its manifest have the sums of the README.
- Release 2.0's whole run gave SIGNOFF PASS, 29 checks passed, the lock among them, with power 60.56 mW, setup +0.235 ns and hold +0.003 ns, as in pass 8. Its own checks and hand-off had not run when the session's limit came.
- Release 2.1's whole run was started by hand on the pass's build beside the pass, with ``--record`` and an output folder of its own: SIGNOFF PASS, 29 checks passed, the lock among them, with power 35.75 mW, setup +0.336 ns and hold +0.061 ns, and its 15 rows equal those committed from the working tree. Its ``--release`` run on the same build gave SIGNOFF PASS, 30 checks passed, the lock and the record among them.
- A release run of 2.0 started beside the pass was killed by the kernel when four sign-off runs at once filled the 47 GB, and a first release run of 1.0 was stopped to keep the pass alive. Release 1.0's release run, started again once 1.1's run had ended, gave SIGNOFF PASS, 30 checks passed, the lock and the record among them. No release run of 1.1 or 2.0 was made on this pass's build.

Release 2.1's own checks were not run on the pass's build, because commit ``3ac821f`` predates the two own-check changes of ``97d527b`` and ``21ecd69``. They ran in the working tree on the same layout (``runs/lowpower_21.rst``).
