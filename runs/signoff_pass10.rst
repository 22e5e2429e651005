Sign-off, tenth pass: four releases from one clean checkout
===========================================================

Pass 10 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``7a261b1`` with an empty ``build/``, beside the lock, on this machine. It is the first pass that built and signed off all four releases, with every release's own checks and hand-off, in one run. It started at 03:21 and exited 0 after 194 min 51 s (3 h 15 min). The four ``--release`` runs ran on the pass's build, one at a time, each once the pass's own run of its level had ended, so that at most two sign-off runs were up at once. The CI run of commit ``97a9a9e`` and the runs of trial T1 and R1 (``runs/lowpower_21.rst``) ran in the working tree beside the first hour of the pass.

Times
-----

===============================================================  =============  =======
Step                                                             From, to       Minutes
===============================================================  =============  =======
four layouts and 1.1's metal-only change, from the empty folder  03:21 to 04:05      44
1.0: whole sign-off                                              04:05 to 04:34      28
1.0: scan shift, reset X checks, measurements, hand-off          04:34 to 04:37       3
1.1: whole sign-off                                              04:38 to 05:11      33
1.1: change check, own checks, rewired paths, hand-off           05:11 to 05:15       4
2.0: whole sign-off                                              05:15 to 05:52      36
2.0: own checks, hand-off, abstract against 1.0's                05:52 to 05:56       4
2.1: whole sign-off                                              05:56 to 06:32      36
2.1: own checks, port paths, insertion, hand-off, abstract       06:32 to 06:36       4
===============================================================  =============  =======

Verdicts
--------

=======  ==============================================  ============================================  ==========================================
Release  Whole run in the pass (``--record``)            ``--release`` run on the pass's build         Own checks and hand-off in the pass
=======  ==============================================  ============================================  ==========================================
1.0      SIGNOFF PASS, 29 checks passed, lock included   SIGNOFF PASS, 30 (lock, record), 18 min       passed; 16 manifest files with the sums
1.1      SIGNOFF PASS, 30, lock and frozen 1.0           SIGNOFF PASS, 31 (lock, frozen, record),      passed; 16 manifest files with the sums
         included                                        23 min
2.0      SIGNOFF PASS, 29, lock included                 SIGNOFF PASS, 30 (lock, record), 24 min       passed; 17 manifest files with the sums;
                                                                                                       abstract equals 1.0's (263 pins, 20 taps)
2.1      SIGNOFF PASS, 29, lock included                 SIGNOFF PASS, 30 (lock, record), 21 min       passed; 17 manifest files with the sums;
                                                                                                       abstract equals 1.0's (263 pins, 20 taps)
=======  ==============================================  ============================================  ==========================================

The pass's ``--record`` wrote ``runs/signoff.csv`` again, and the file came out equal to the committed one, 2.1's 15 rows among them.

Figures of the whole runs::

    gavelo_bin            power_mw=52.372 period_ns=7.1429 setup_slack_ns=0.73927 hold_slack_ns=0.085325 synth_cells=30372
    gavelo_bin_eco1       power_mw=52.372 period_ns=7.1429 setup_slack_ns=0.73911 hold_slack_ns=0.085345 synth_cells=30431
    gavelo_bin_160mhz     power_mw=60.561 period_ns=6.25   setup_slack_ns=0.23472 hold_slack_ns=0.003304 synth_cells=29602
    gavelo_bin_160mhz_lp  power_mw=35.749 period_ns=6.25   setup_slack_ns=0.33579 hold_slack_ns=0.061203 synth_cells=21126

Release 2.1's own checks in the pass gave: every port path at least +0.338 ns of setup (``px_data[23]`` into the skid register, bist and func, slow corner) and +0.060 ns of hold (``px_data[21]`` into ``data_high[21]``, func and bist, fast corner), PORT PATHS PASS; a mean slow-corner insertion delay of 2.296 ns over 5,388 registers against 2.0's 2.577 ns over 5,558, INSERTION PASS; floorplan utilization 51%, spare cells 4.90%, scan shift of eight chains, the reset X checks, IR drop, supply points, TopMetal2 spacing, macro clock lead, views, models and host read, all passing.

Lines from the pass's log and the release runs' logs::

    SIGNOFF PASS gavelo_bin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gavelo_bin_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gavelo_bin_160mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gavelo_bin_160mhz_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release run: SIGNOFF PASS gavelo_bin: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release run: SIGNOFF PASS gavelo_bin_eco1: 31 passed; not applicable: rebuilt, levels, faults
    release run: SIGNOFF PASS gavelo_bin_160mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release run: SIGNOFF PASS gavelo_bin_160mhz_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    2.1: PORT PATHS PASS: every port path keeps 0.05 ns of setup and hold
    2.1: INSERTION PASS: at most 0.150 ns longer than the reference
    2.1: ABSTRACT MATCH: 263 pins, 20 tap shapes
    real	194m51.433s
    exit 0

Mutants
-------

=======  ================  ===========  ======================================================
Release  First draw        Control      Survivors
=======  ================  ===========  ======================================================
1.0      28 of 30 (bar     18 of 20     3, 11; 98, 99
         26)
1.1      27 of 30          18 of 20     3, 11, 18; 98, 99
2.0      27 of 30          18 of 20     3, 11, 18; 98, 99
2.1      28 of 30          20 of 20     17, 18 (12 and 105 set aside by the check's rule and
                                        redrawn)
=======  ================  ===========  ======================================================

Every figure meets the bar. The ``--release`` runs drew the same mutants: 28, 27 and 27 of 30 for 1.0, 1.1 and 2.0, and 29 of 30 for 2.1, whose run started once the pass had ended and proved survivor 17 equivalent. Release 2.1's draw gave 29 of 30 in S2, 28 in the pass and 29 in its release run. The new survivor 17 is the fault that the 1.x draws number 18, ``u_ingress.beat_valid`` stuck at 1 in ``beat_valid & beat_pad``, which changes no output and whose proof runs under a fixed CPU limit that a loaded machine exhausts (``runs/mutants.rst``). This pass ran beside a release run throughout. Survivor 18 of 2.1 is killed by the project's own case ``tests/cases/parked_weight`` (``make lp-parked-weight``), and survivor 99 of the control draws by the own gate check (``make gate-closing-bad``); the sign-off counts both, since it runs the locked bench alone.

Sums
----

Every sum that the README gives came out the same:

=======  ====================  ====================  ====================  ======================
Release  Synthesized netlist   Routed DEF            Filled GDS            Hand-off manifest
=======  ====================  ====================  ====================  ======================
1.0      ``6fe08663e8a3cc99``  ``55186d49b6a24192``  ``e53734c5a3001828``  16 of 16 files equal
1.1      ``562aff3cdb644a34``  ``72c3adfb7e08726b``  ``61f3407c24baaa58``  16 of 16 files equal
2.0      ``151422cc4ead0800``  ``b7906906ce2ba7a2``  ``b79c0688e346839d``  17 of 17 files equal
2.1      ``57a20c674716e726``  ``69ead02f7893d519``  ``3b76ee60cbefec94``  17 of 17 files equal
=======  ====================  ====================  ====================  ======================

The sums were compared with the README's table by reading each manifest and hashing each netlist, DEF and GDS of the pass's build; the SPEF entries are summed without their ``*DATE`` line, as the manifest writes them.

What this pass did not cover
----------------------------

- The commits after ``7a261b1`` (trial T1, R1, the own mutant case, the gate check and the records) change no RTL, patch, constraint, layout script or setting, sign-off configuration or hand-off script, and remove no line of the Makefile or ``tools/``. They add files under ``doc/``, ``tests/`` and ``runs/``, which the patched source copies of 1.1, 2.0 and 2.1 take along, and make targets, scripts and simulator rules that no release target calls. The pass's figures stand for them, but no clean pass of the newest commit was run; the new own checks ran in CI and in the working tree, not in the pass.
- The pass ran on one machine. Its time includes the release runs beside it, and the mutant check's load-dependent proof (survivor 17 of 2.1) was left undecided by that load.
