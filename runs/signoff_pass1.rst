Sign-off, first full pass
=========================

The first whole ``signoff run`` was made on the first routed and filled layout, in a clean clone of commit ``8251356`` (RTL, testbench and constraints), with the layout files copied in from the layout flow of that time: synthesized netlist sha256 ``311782e44688fdce``, routed DEF ``7d770aefd59e13ed``, GDS ``d3455ca2931c040b``. The run took 28 minutes on the shared machine, most of it the DRC deck (1,672 s). The lock check was not applicable in the clone, which has no locked folder beside it; it passes in the project tree.

Verdict: SIGNOFF FAIL, 18 checks passed. Failed: gatesim, equiv, rtl, structure, crossings, power, ir, drc, parasitics and record; open: mutants.

Timing
------

Setup and hold are met in every mode at every corner, with extracted parasitics and 5% derates.

=======  ==============  ==============  ==============  ==============
Mode     Setup, slow     Setup, fast     Hold, slow      Hold, fast
=======  ==============  ==============  ==============  ==============
func     +0.596 ns       +1.795 ns       +0.225 ns       +0.055 ns
bist     +0.596 ns       +1.795 ns       +0.225 ns       +0.055 ns
shift    +10.553 ns      +15.510 ns      +0.225 ns       +0.052 ns
capture  +10.553 ns      +15.510 ns      +0.225 ns       +0.052 ns
=======  ==============  ==============  ==============  ==============

Clock latency reads 2.52 ns, register skew 0.40 ns, port skew 0.22 ns and clock-pin slew 55 ps at the typical corner; the clocks, electrical, sdc, constrained and exceptions checks pass. The layout report gives 270 hold cells at the macro inputs (429 hold cells in all) and 809 buffers on macro input nets.

What failed
-----------

Excerpt of the report::

    ERROR rtl          0 of 1 items passed, 18 s
            error run: yosys exited with 1: .../layout/final.v:56258: ERROR: Cannot add cell
            `\spare_0_tie_high_4' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 134 s
            fail slow_1p08V_125C: 415 of 39029 loaded nets have no or partial parasitics
            (unrouted or open?): spare_0_tie_high_4, spare_0_tie_low_0, spare_0_tie_low_1, ...
    FAIL  drc          3 of 19 items passed, 1672 s
            fail rule/AFil.c: 2053 of '5.6. AFil.c Min. Activ:filler space to Cont, GatPoly is 1.1 um'
            fail rule/AFil.d: 75 of '5.6. AFil.d Min. Activ:filler space to NWell, nBuLay is 1.0 um'
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
            fail rule/M2Fil.c: 2155 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
            fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
            for any 800.0 x 800.0 um2 chip area [%]: 25.00'
            (the same three rules on Metal3, Metal4 and Metal5)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gavelo_bin

Diagnosis and next fixes
------------------------

- **Spare tie cells named as their nets.** The spare-cell script gave each tie cell the name of the net it drives. Yosys, which reads the final netlist for gatesim, equiv, rtl, structure, crossings and power, refuses a cell and a net of one name, so all of those checks and ir (which needs power) could not run. Next: give the tie cells and their nets distinct names.
- **Spare tie nets without wires.** 415 nets from the spare groups' tie cells have no extracted parasitics, so they were not routed. Next: add the spare cells before global routing, or route their nets in the same pass.
- **Fill.** The metal and active fill keeps too little distance from the design's own shapes (AFil.c, AFil.d, M2Fil.c to M4Fil.c) and leaves Metal2 to Metal5 under the global 35% density and some 800 um windows under 25%. Next: draw fill with the kit's filler rules as keep-outs around every shape, and fill the open areas over the centre column and the channels more densely.
- **Record.** runs/signoff.csv is written by ``signoff run --record`` once a run is close to clean.

Checks that passed: design, size (28,368 logic cells of the 62,000 ceiling), placement, antenna, grid, bench (twelve runs), electrical, corners, slack, coverage, macros, constrained, exceptions, clocks, sdc, lvs, routing and goals.
