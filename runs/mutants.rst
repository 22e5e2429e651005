Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and the testbench must catch 26 and 14 of them. Since the ``clock_gating`` run (``runs/simulation.rst``) both releases pass the check. The figures below come from sign-off pass 7 (``runs/signoff_pass7.rst``) and from the function runs F1 and F2, ``--only design,bench,gatesim,coverage,mutants`` on commit ``481e30a`` for release 1.0 and 1.1.

=========================  ===========  ===========  ==========================  ========================
Run                        First draw   Control      Survivors                   Mutant 18
=========================  ===========  ===========  ==========================  ========================
F1, release 1.0            28 of 30     18 of 20     3, 11; 98, 99               set aside, 31 instead
F2, release 1.1            28 of 30     18 of 20     3, 11; 98, 99               proved equivalent
P7, release 1.0            28 of 30     18 of 20     3, 11; 98, 99               set aside, 31 instead
P7, release run of 1.0     28 of 30     18 of 20     3, 11; 98, 99               set aside, 31 instead
P7, release 1.1            28 of 30     18 of 20     3, 11; 98, 99               proved equivalent
P7, release run of 1.1     28 of 30     18 of 20     3, 11; 98, 99               proved equivalent
=========================  ===========  ===========  ==========================  ========================

Bars: 26 of 30 and 14 of 20. Where mutant 18 is left a survivor, no mutant is drawn in its place, so the first draw gives 27 of 30 with survivors 3, 11 and 18, which still meets the bar.

Caught by the clock_gating run
------------------------------

Three survivors of passes 5 and 6 change no output of the block, but each breaks the clock gating that the specification gives at the macro pins (``doc/interface.rst``, "Macro clock gating"). The ``clock_gating`` run now catches them, and no other run does:

======  ==============================================================  ===========================================
Mutant  Change                                                          Rules that fail
======  ==============================================================  ===========================================
9       ``~bist_hold`` stuck at 1 in ACC1's ``macro_men``, so the       G7: A_MEN high four A_CLK edges before
        request still in ``men_q`` reaches the pins in the first        A_BIST_EN rises, at the fourth BIST entry
        cycle of BIST hold                                              of the run
14      ``frame_bin2_en`` stuck at 1 in the line buffer's enable, so    G3 and G4: 576 line-buffer edges in each
        the line buffer is clocked and written with both binned         frame with both binned planes off
        planes off
15      the test enable of ACC1's clock gate inverted, so the gate      G2, G3, G5 and G8
        passes every edge in functional use and none in scan shift
======  ==============================================================  ===========================================

Each was also made by hand in a copy of the RTL and synthesized, and the run failed on that netlist from every start with the same lines (``runs/simulation.rst``).

Remaining survivors
-------------------

The notes below come from reading the RTL against the specification. They are not proofs: the check left each of these undecided, and no run shows them.

- **3** (``u_acc4.partial[30]`` inverted). ``partial[1]`` never exceeds 8,190, so its bit 14 is always 0. In the odd 4x4 pixel that bit adds 16,384 to the sum, 4,096 after the shift, which the 12-bit result drops. The bit also reaches the accumulator as A_DIN bit 30 and returns on the second 2x2 row, where the same inverted flop restores the true sum. The check's proof cuts the macros out, so it sees the first frame differ and cannot follow the round trip.
- **11** (``u_window.frame_first`` loaded at word 0 of every row). The window's frame settings load from the ingress unit's frame registers, which change only at a frame's first beat. The extra loads at word 0 of later rows store the same values, since a new frame cannot start before the current row ends.
- **98** (``stage1_word`` loaded a cycle early, control draw). The word changes only after a ``word_valid`` cycle, and ``word_valid`` is never high two cycles in a row, so the loaded value is the same.
- **99** (full-resolution gate forced on, control draw). It only adds loads of beat and transport registers while they are not valid, and they are read only when valid. The gate is inside the logic, so no rule at the macro pins sees it (review finding H4). The project's own gate check kills it: ``make gate-closing-bad`` holds the gate open in a copy of the RTL, the bench passes every run, and the check fails on that gate alone (``runs/simulation.rst``, "Clock gates close"). The sign-off's draw still counts it a survivor, since that check runs only the locked bench.

Earlier attempts on the first draw, before the gating rules, were directed runs for each survivor, ``patience = 4`` and ``patience = 16``. They left 3, 9, 11, 14 and 15, since their proofs end on bounds that patience leaves as they are (eight frames, a 20 s CPU limit, or a counterexample with the macros cut out).

Survivor 31 of passes 1 to 4 (``march_end`` in ``gb_mbist`` inverted) ends March C- as soon as the checkerboard background begins. The ``bist_fault`` run puts a stuck-at-1 bit into the line-buffer and staging macros and a bridge into the accumulators, which only the checkerboard background finds, and it holds BIST to at least 5,120 edges. Mutant 31 fails that run whenever it is drawn in place of 18.

Mutant 18 between runs
----------------------

Mutant 18 (``u_ingress.beat_valid`` stuck at 1 in ``beat_valid & beat_pad``, the logic of ``u_ingress.row_end``) changes no output, and no run catches it. Its verdict rests on a sequential proof under a fixed CPU limit of 12 s, which the proof needs 9.4 to 11.3 s of on this machine when idle. A busy core costs the proof CPU time, so under load the limit ends it. The check then sets the mutant aside and draws mutant 31, or on a slower machine leaves it a survivor:

==========================================  ==============================================
Run                                         Mutant 18
==========================================  ==============================================
pass 5, this machine                        proved equivalent, mutant 31 drawn instead
pass 6, release 1.0                         set aside when its proof ran out, 31 instead
pass 6, release 1.1                         proved equivalent, 31 instead
rebuild of ``4a7ae88``, a slower and        survivor on the eight-frame bound
busier machine
F1, release 1.0, run beside F2              set aside, 31 instead
F2, release 1.1                             proved equivalent, 31 instead
P7, release 1.0 and its release run         set aside, 31 instead
P7, release 1.1 and its release run         proved equivalent, 31 instead
P10, 1.0, beside a release run              proved equivalent, 31 instead
P10, 1.1 and 2.0, beside release runs       survivor
P10, 2.1 (its 17), beside a release run     survivor
==========================================  ==============================================

The strict proof's exact command, run on a copy of its input outside the sign-off, proved the mutant in 10.34 s of CPU on an idle core and was killed at 11.93 s with one busy loop beside it. ``patience`` does not reach this limit (the ``.cmd`` files show ``--cpu=12`` at any patience), and no key of the configuration does. The figure of the first draw therefore moves between 27 and 28 of 30 with the machine's load, and both meet the bar. In sign-off pass 10 (``runs/signoff_pass10.rst``) the draws gave 28, 27, 27 and 28 of 30 for releases 1.0, 1.1, 2.0 and 2.1. Release 2.1's draw numbers the same fault 17, and its survivor 18 is the parked weight bit below.

Release 2.1
-----------

The draw follows release 2.1's RTL. In S2 (``runs/lowpower_21.rst``) it caught 29 of 30 and all 20 of the control draw. Mutants 12 and 105 were set aside by the sign-off's rule (a RAM's idle pins, unused reads, order of words or scan mode) and redrawn. The survivor:

- Mutant 18, ``u_ingress.parked_cfg[36]`` stuck at 0. The bit is bit 3 of a 5-bit weight of the configuration that is parked with a sof beat that arrives in mid-row or while a row is padded. It is read only when a frame starts on such a replayed beat, and it changes that frame's binned pixels only if its configuration sets bit 3 of that weight, colour 1's top-right tap. The locked markers case, the one whose px_sof beats arrive in mid-row and are replayed, gives that tap a weight of 7 (colour 1: 1, 7, 7, 1), so the bit is 0 in every run and the fault changes no output.

The testbench and its cases are locked, so the sign-off's draw still counts mutant 18 as a survivor. The project's own case ``tests/cases/parked_weight`` (``scripts/make_parked_weight_case.py``) is the markers case drawn with the same seed and the same beats, with colour 1's weights at 3, 9, 2 and 2 and its expected beats from the model. ``make lp-parked-weight`` runs the locked bench's markers run on it through the bench's ``GB_CASES_DIR`` define, in the simulator with four states, on release 2.1's RTL and on a copy with the fault (``tests/cases/parked_weight/mutant_18.patch``, bit 36 of ``u_ingress.parked_cfg`` held at 0 in the RTL, where the sign-off puts it on the register's output in the synthesized netlist). In the working tree at commit ``95a71ef``:

====================  ==============  ============================================================
RTL                   Case            Bench verdict
====================  ==============  ============================================================
release 2.1           own             BENCH PASS, 1,408 / 304 / 52 beats checked
mutant 18             locked markers  BENCH PASS
mutant 18             own             BENCH FAIL, from 2x2 beat 72 on (binned data differ)
====================  ==============  ============================================================

So the own case kills mutant 18 and the locked one does not. The case runs in CI (step ``lp_mutant_18_own_case``). The run is the project's own, not the sign-off's mutant check, and its fault is put in by an RTL edit, not by the sign-off's mutant tool.

Release 2.2
-----------

Release 2.2's draw follows its own RTL, which differs from 2.1's in the BIST controller alone. In M3 (``runs/release_22.rst``) it caught 28 of 30 and all 20 of the control draw, with mutants 12 and 105 set aside by the same rule and redrawn. The survivors are release 2.1's two: 17 (``u_ingress.beat_valid`` stuck at 1 in ``beat_valid & beat_pad``, which changes no output) and 18 (``u_ingress.parked_cfg[36]`` stuck at 0). ``make r22-parked-weight`` runs the own case on 2.2's RTL, in the working tree at commit ``4cd34f3``: BENCH PASS on the RTL, BENCH PASS for mutant 18 on the locked markers case, and BENCH FAIL from 2x2 beat 72 on for mutant 18 on the own case. It is CI step ``r22_mutant_18_own_case``.
