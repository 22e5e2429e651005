Sign-off, eleventh pass: release 2.2 from a clean checkout
==========================================================

Pass 11 ran in a fresh clone under ``/var/cache`` with an empty ``build/`` and the lock beside it. It began at 19:38 as ``make signoff SIGNOFF_FLAGS=--record`` of commit ``4cd34f3``, which builds all five layouts and then signs off each release in turn. With release 2.2's own runs sharing the machine, the layouts alone ran until 21:04, and the five sign-offs one after another would have ended after the time left for the pass, so it was stopped there and the clone was brought to commit ``98d5a20``, which adds release 2.2's rows to ``runs/signoff.csv`` and changes no build input. What followed ran by the make targets and sign-off commands that ``make signoff`` calls, without ``--record``, so that each run's record check compares its figures with the committed file.

Layouts
-------

Every release's netlist, routed DEF and GDS came out with the sums of pass 10 and of M1:

=======  ====================  ====================
Release  Routed DEF            GDS
=======  ====================  ====================
1.0      ``55186d49b6a24192``  ``e53734c5a3001828``
1.1      ``72c3adfb7e08726b``  ``61f3407c24baaa58``
2.0      ``b7906906ce2ba7a2``  ``b79c0688e346839d``
2.1      ``69ead02f7893d519``  ``3b76ee60cbefec94``
2.2      ``184c927309c191d5``  ``52eb507e5cdb735a``
=======  ====================  ====================

Stopping the first run left its make of release 2.2's layout running, since that process did not carry the clone's path in its command line. The restarted layout targets met it in the same folder and stopped at detailed placement on a log file that the other had moved. The first run's layout of 2.2 finished on its own with the sum above, and the layout targets, run again once it had ended, found nothing to do.

Sign-off
--------

The whole sign-offs of releases 1.0 and 2.0 ran side by side with release 2.2's first attempt in the pass and with the working tree's ``--release`` run of 2.2. The machine ran out of memory at 21:36 and 21:58 and the kernel stopped both sign-off processes, when 23 of 1.0's checks and 24 of 2.0's had ended, every one of them passed (timing, equivalence, bench, coverage, gate-level simulation, mutants and power among them). DRC, LVS, routing, drop and the goals had not ended. They were not run again in this pass. Releases 1.0, 1.1, 2.0 and 2.1 therefore keep pass 10's verdicts, on the same netlists, DEFs and GDS.

Release 2.2's part ran next, with ``make`` and ``signoff`` commands in the order that ``make signoff`` uses, beside the steps that give its own checks their references. Release 2.0's extraction came from ``signoff run signoff/gavelo_bin_160mhz.toml --only parasitics`` and its clock report from ``make grade-own-checks``, whose drop measurement failed for want of the whole run's drop report while every other check of it passed. Release 1.0's abstract was written from its final database by ``flow/write_abstract.tcl``, the step of ``make handoff`` that writes it, and came out with the sum of 1.0's handed-off abstract, ``5e94dea1e12f1926``.

==========================================  ============  ====================================================================
Step                                        From, to      Result
==========================================  ============  ====================================================================
2.2 whole sign-off, without ``--record``    22:07, 23:03  SIGNOFF PASS, 30 checks passed, the lock and the record among them
``make r22-own-checks``                     23:03, 23:07  scan, reset X checks, outline, decap, spares, TopMetal2, supply
                                                          points, macro clock lead and drop all pass
``make r22-port-paths``                     23:07, 23:07  PORT PATHS PASS
``make r22-late-exit``                      23:07, 23:07  2.2's RTL passes, 2.1's fails at exits 3 to 10
``make handoff-r22``                        23:07, 23:09  VIEWS, MODELS and HOST READ PASS, 17 files
``make r22-insertion-check``                23:09, 23:09  INSERTION PASS: 2.090 ns against 2.0's 2.577 ns
``make compare-abstract-r22``               23:09, 23:09  ABSTRACT MATCH: 263 pins, 20 tap shapes
==========================================  ============  ====================================================================

Lines from the logs::

    SIGNOFF PASS gavelo_bin_160mhz_lp_22: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pix_clk in func at the slow corner: mean insertion 2.090 ns over 5388 registers, reference 2.577 ns over 5558, change -0.487 ns
    INSERTION PASS: at most 0.150 ns longer than the reference
    ABSTRACT MATCH: 263 pins, 20 tap shapes

The run's figures equal M3's and M4's: 35.39 mW, setup +0.400 ns, hold +0.058 ns, 99.8% of lines and 99.7% of branches, 28 of 30 mutants with survivors 17 and 18, and 20 of 20 in control. Every file of the hand-off manifest came out with H11's sum, and release 2.0's mean insertion delay with pass 10's 2.577 ns.

Not run
-------

- ``make signoff`` did not run to its end, and ``SIGNOFF_FLAGS=--record`` wrote nothing in this pass.
- The whole sign-offs, own checks and hand-offs of releases 1.0, 1.1, 2.0 and 2.1 were not completed, and their ``--release`` runs were not made.
- Release 2.2's ``--release`` run was not repeated on the pass's build. M4, in the working tree on the same DEF and GDS, stands for it.
