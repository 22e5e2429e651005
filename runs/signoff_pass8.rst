Sign-off, eighth full pass: three releases signed off
=====================================================

Pass 8 adds the 160 MHz grade, release 2.0, to ``make signoff`` beside releases 1.0 and 1.1 (``runs/grade_160mhz.rst``). It is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``0fb2903`` with an empty ``build/``. It ran for 117 min 30 s and exited with an error, which is described below; every sign-off run in it passed. The release runs followed on the same build: release 1.0's started when 1.0's part of the pass had ended, beside the rest of the pass, 1.1's when its part had ended, and the grade's after the pass.

The clone stood in a folder with no copy of the locked files beside it, so the whole runs of releases 1.0 and 1.1 found no lock to compare and gave it N/A. The lock was put beside the clone before the grade's whole run, which compared it, and every release run compared it.

Verdicts:

==============================================  ===========================================  ==============
Run                                             Verdict                                      Time
==============================================  ===========================================  ==============
Release 1.0, ``signoff/gavelo_bin.toml``        SIGNOFF PASS, 28 checks passed               24 min
Release 1.1, ``gavelo_bin_eco1.toml``           SIGNOFF PASS, 29 checks passed               28 min
Release 2.0, ``gavelo_bin_160mhz.toml``         SIGNOFF PASS, 29 checks passed                                        about 28 min
Release run of 1.0                              SIGNOFF PASS, 30 checks passed               15 min 48 s
Release run of 1.1                              SIGNOFF PASS, 31 checks passed                                       16 min 36 s
Release run of 2.0                              SIGNOFF PASS, 30 checks passed                                       13 min 22 s
==============================================  ===========================================  ==============

The whole runs write ``runs/signoff.csv`` under ``--record``, so their record check is not applicable there. The rows of 1.0 and 1.1 equal the committed ones, and the grade's 15 rows are new. Each release run compared its figures with them.

Lines from the report of release 2.0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        84 of 84 items passed
    PASS  mutants      2 of 2 items passed, 494 s
            note: survivor 3 (all): build/grade_160mhz/src/rtl/gb_acc4.sv:164: u_acc4.partial[30] inverted ...
            note: survivor 11 (all): build/grade_160mhz/src/rtl/gb_window.sv:70: ... in the logic of u_window.frame_first
    figures: ... power_mw=60.561 period_ns=6.25 setup_slack_ns=0.234718 hold_slack_ns=0.003304 ...
    SIGNOFF PASS gavelo_bin_160mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of its release run::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gavelo_bin_160mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Slack of release 2.0 by mode and corner (ns):

=========  ==============  ==============  ==============  ==============
Mode       Setup, slow     Setup, fast     Hold, slow      Hold, fast
=========  ==============  ==============  ==============  ==============
func       +0.235          +0.949          +0.132          +0.005
bist       +0.235          +0.949          +0.132          +0.005
shift      +12.445         +16.354         +0.128          +0.003
capture    +12.445         +16.354         +0.128          +0.003
=========  ==============  ==============  ==============  ==============

The worst setup path is ``u_linebuf.word[0]`` to ``u_linebuf.addr_q[2][0]``, and the worst hold path ``scan_in[6]`` to ``u_bin2.g_lane[2].u_lane.pixel[9]`` (SCD pin, the head of chain 6).

The own scan check of the grade
-------------------------------

After the grade's sign-off the pass ran its own checks, and the scan chain trace stopped::

    SCAN CHAINS FAIL: chain 0: net scan_out_gated_0 is driven by scan_out_gate_0 (sg13g2_and2_1), not a scan path

Each chain ends in an AND gate that passes the chain to ``scan_out`` only in test mode. The trace accepts that gate when its other input comes from ``test_mode``, and followed that input through buffers alone. On the grade's layout the timing repair had driven ``test_mode`` to the gates of chains 0 and 5 through a pair of inverters (``rebuffer6212`` and ``rebuffer6214``, ``sg13g2_inv_4``), so the trace saw no ``test_mode`` there. The layout of layout L2, whose own checks passed in the tree, had no such pair. The reset X checks, measurements, hand-off and abstract comparison of the grade all passed in the pass:

::

    XCHECK PASS: 11 control outputs known through and after reset
    DECAP AND FILL PASS: every free site filled, decap 92.10% of the free area (at least 50%)
    SPARE CELLS PASS: 4.06% of the cell area (at least 2%), every cell within 150 um of a group
    CLOCK PASS: macro clock pins 0.71 to 1.56 ns ahead of the mean register at the slow corner in bist, func
    IR DROP PASS: every rail within 2.0% at 1.25 times the workload power
    MODELS PASS: 6 models within the tolerance of flat timing
    ABSTRACT MATCH: 263 pins, 20 tap shapes

Commit ``1985206`` lets the trace follow inverters and asks for an even count of them, and adds a bad netlist with one inverter in front of a scan-out gate, which the trace must refuse. On pass 8's build, from commit ``128661b``, ``make grade-own-checks``, ``make handoff-grade`` and ``make compare-abstract`` then passed, with every chain at 712 or 713 flops and the scan shift through all eight. The trace also passes on release 1.0's layout netlist of the pass. No clean ``make signoff`` of the mended commit was run, because it would not have ended within the session.

Sums
----

Releases 1.0 and 1.1 gave every hand-off sum of passes 6 and 7, the synthesized netlists (``6fe08663e8a3cc99``, ``562aff3cdb644a34``), the routed DEFs (``55186d49b6a24192``, ``72c3adfb7e08726b``) and the filled GDS (``e53734c5a3001828``, ``61f3407c24baaa58``). Release 2.0's synthesized netlist is ``151422cc4ead0800``, its routed DEF ``b7906906ce2ba7a2`` and its filled GDS ``b79c0688e346839d``, the same as layout L3 in the tree. The README lists every hand-off sum.
