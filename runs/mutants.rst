Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and the testbench must catch 85% and 70% of them. The figures below come from the whole sign-off run on layout L12 (``runs/layout.rst``), with the testbench of commit ``ba0a1f8``.

=========  ===========  =============  =====================================
Draw       Caught       Bar            Survivors
=========  ===========  =============  =====================================
all        25 of 30     26 (85%)       3, 9, 11, 14, 15
control    18 of 20     14 (70%)       98, 99
=========  ===========  =============  =====================================

Two mutants of the first draw were proved to change no output and were replaced. Survivor 10 (an unreset first stage of the frame-count synchronizer) became one of them once the register block waited for its synchronizers after a register reset, which the frame count run showed to be needed.

The runs added for survivors are the frame count of 16,400 one-row frames with reads during the count (survivor 29), ``px_ready`` during padding (94), COMMIT with APPLY alone keeping ERROR (101), BIST started at a pixel-reset release (104), every macro faulty (106), and the SRAM models' datasheet rule against an access next to an A_BIST_EN change.

Remaining survivors
-------------------

Each was read against the RTL and the specification. Survivors 3, 9, 11, 14 and 15 in the first draw and 98 and 99 in the control draw change no output under any input that the specification allows; the check did not prove it within its time-out on a design of this size.

- **3** (``u_acc4.partial[30]`` inverted). ``partial[1]`` never exceeds 8,190, so its bit 14 is always 0. In the odd 4x4 pixel that bit adds 16,384 to the sum, 4,096 after the shift, which the 12-bit result drops. The bit also reaches the accumulator as A_DIN bit 30 and returns on the second 2x2 row, where the same inverted flop restores the true sum.
- **9** (ACC1 A_MEN not blocked by ``bist.hold``). ``bist.hold`` rises with ``bist_active``, which already masks new requests, so the only extra access is the request left in ``men_q`` in the first hold cycle, four edges before A_BIST_EN rises and outside the datasheet's quiet window. It touches one accumulator word, and every frame after BIST writes each word before it reads it.
- **11** (``u_window.frame_first`` loaded at word 0 of every row). The window's frame settings load from the ingress unit's frame registers, which change only at a frame's first beat. The extra loads at word 0 of later rows store the same values, since a new frame cannot start before the current row ends.
- **14** (line buffer enabled with both binned planes off). The enable only gates the line buffer's macro accesses and its column stream. With both planes off every job carries no plane flag, so no 2x2 or 4x4 output is made, and the next binned frame writes every row before it reads it.
- **15** (ACC1 clock gate's test enable inverted). The gate then runs on every edge in functional mode. Its enable already covers every edge where the macro acts and the capture after each read; the extra edges find A_MEN and A_BIST_MEN low and reload the capture register with unchanged data.
- **98** (``stage1_word`` loaded a cycle early). The word changes only after a ``word_valid`` cycle, and ``word_valid`` is never high two cycles in a row, so the loaded value is the same.
- **99** (full-resolution gate forced on). It only adds loads of beat and transport registers while they are not valid, and they are read only when valid.

Survivor 31 of the earlier passes (``march_end`` in ``gb_mbist`` inverted) ended March C- as soon as the checkerboard background began. No run noticed, since a stuck-at bit is found under either background. The ``bist_fault`` run now puts a stuck-at-1 bit into the line-buffer and staging macros and a bridge into the accumulators, a wired AND of two neighbouring bits of one word, which only the checkerboard background finds. It also holds BIST to at least 5,120 edges, ten accesses to each of 256 words in each background, since a test that skipped the solid background would still find every stuck-at bit. Mutant 31 now fails that run (BIST_FAIL_MAP 0xCFF after 2,586 edges).

Attempts on the survivors
-------------------------

Three attempts have missed the 26th mutant:

- Directed runs for each survivor that a test could reach (the list above). None of 3, 9, 11, 14 and 15 changes an output under an allowed input, so no test can catch them.
- ``patience = 4`` in a scratch configuration, every tool time-out four times as long (``build/mut_p4``).
- ``patience = 16`` (``build/mut_p16``, 80 s, testbench of commit ``e2e7a6b``): 25 of 30 and 18 of 20 again, with the same survivors.

The proof logs of the last run show why a longer time-out does not help. Each survivor's equivalence proof ends on a bound that patience leaves as it is. The proof command was the same at patience 4 and 16, with a CPU limit of 20 s.

========  ===============================================================
Survivor  How its proof ended
========  ===============================================================
3         not equivalent in the first frame; the proof cuts instances out,
          so the round trip through the accumulator macro that restores
          the bit is not part of it
9         the eight-frame bound, then the 20 s CPU limit during induction
11, 14    the eight-frame bound ("No output failed in 7 frames")
15        a counterexample of the combinational check ("The network is
          combinational", SATISFIABLE)
========  ===============================================================

The design and the draw stay as they are, so the first draw stays at 25 of 30 against 26, and the item stays in ``signoff/pending``.

Mutant 18 between runs
----------------------

Mutant 18 (``u_ingress.beat_valid`` stuck at 1 in ``beat_valid & beat_pad``, the logic of ``u_ingress.row_end``) changes no output, and no run catches it. Its verdict rests on a proof, and that proof does not always end inside its limit. Three runs of the same draw ended three ways:

==========================================  ==============================================  =========
Run                                         Mutant 18                                       Caught
==========================================  ==============================================  =========
pass 5, this machine                        proved equivalent, mutant 31 drawn instead      25 of 30
pass 6, this machine                        set aside when its proof ran out, 31 instead    25 of 30
pass 6, release 1.1 (patched RTL)           proved equivalent, 31 instead                   25 of 30
rebuild of ``4a7ae88``, a slower and        survivor on the eight-frame bound               24 of 30
busier machine
==========================================  ==============================================  =========

Mutant 31 is caught by ``+test=bist_fault``.

The logs of pass 5 (``mutants/proofs/`` of the run) show how it was decided:

- The combinational check (``proof18.log``, 20 s CPU limit) ended SATISFIABLE, which decides nothing.
- Two sequential proofs followed, each under a CPU limit of 12 s. ``spread18.log`` gave "Property proved. Time = 4.48 sec" and ``spread18_strict.log`` gave "Property proved. Time = 10.50 sec".

The strict proof needs 9.4 to 11.3 s of CPU in the fourteen runs of it under the build cache, against its fixed limit of 12 s. We ran its exact command on a copy of its input outside the sign-off:

==================================  ==========================================
Load on the proof's core            Result
==================================  ==========================================
none                                proved, 10.34 s user
one busy loop                       killed at the limit, 11.93 s user
three busy loops                    killed at the limit, 11.95 s user
limit raised to 60 s, under load    proved at 11.42, 11.55 and 12.09 s user
==================================  ==========================================

A busy core costs the proof CPU time, not only wall time, so the limit cuts it off. Six runs of ``--only design,bench,mutants`` on a clone of ``4a7ae88`` showed the same. Idle, mutant 18 was proved equivalent with or without ``patience = 4``. On two cores with three busy loops it was set aside with or without ``patience = 4``. Every run gave 25 of 30 and 18 of 20, with survivors 3, 9, 11, 14 and 15 and 98 and 99, and every other mutant kept its verdict.

``patience`` multiplies the tools' time-outs, but the ``.cmd`` files show ``--cpu=12`` and ``--cpu=20`` at any patience, and no other key of the configuration reaches these limits. Changing the draw, or keeping a module out of it, would only move the figure. In pass 6 the strict proof had reached 9.85 s at its 27th frame when the limit ended it, and the check set mutant 18 aside. We found no setting that makes the check decide mutant 18 the same way on a slower or busier machine. The item is listed in ``signoff/pending`` as a limit of the check (``tool:``), with both figures. It fails the 26-of-30 bar either way.
