Runs
====

One line for each run that decided something, from the first synthesis to the tenth sign-off pass, with the metal-only change of release 1.1, the 160 MHz grade, release 2.0, its low-power build, release 2.1, and release 2.2, which mends 2.1's BIST results. The grade's rows G1 to L3 are func at 6.25 ns; the G1 row reads the constraints before the wires, as release 1.0's stage reports did, and the later rows read them after. A1 is release 1.0's final database at 140 MHz, timed by class. WNS, TNS and hold are the worst of the func and bist modes at the slow corner for setup and the fast corner for hold (placement runs: slow corner with ideal clocks, hold unrepaired). Overflow is global routing's, on the real tracks. DRC counts router markers for layout runs and the kit's deck markers for sign-off passes. Cell area leaves out macros, decap and fill. Each record gives paths, causes, fixes and the run's inputs. The whole sign-off attempts on L8 and L9 are described with those runs.

======  ================  =========  ========  =========  ==========  ==============  ===============  ======================
Run     Stage reached     WNS (ns)   TNS (ns)  Hold (ns)  Overflow    DRC             Cell area (um2)  Record
======  ================  =========  ========  =========  ==========  ==============  ===============  ======================
Synth   synthesis         met        0                                                                 runs/synthesis.rst
R1      placement         -2.196     -54.91    -0.759                                 not read         runs/placement.rst
R8      placement         -2.076     -55.13    -0.755                                 637,684          runs/placement.rst
R9      placement         +0.951     0.00      -0.743                                 not read         runs/placement.rst
R10     placement         +0.772     0.00      -0.743                                 not read         runs/placement.rst
L1      clock tree        +0.895     0.00      +0.100                                 not read         runs/layout.rst
L3      routed            +0.870     0.00      -0.022     none        5,760 router    not read         runs/layout.rst
L4      filled GDS        +0.756     0.00      +0.052     none        0 router        672,451          runs/layout.rst
L5      routed            -0.199     -0.20     -0.021     none        0 router        not read         runs/layout.rst
L7      filled GDS        +0.513     0.00      +0.029     none        0 router        671,791          runs/layout.rst
P1      sign-off          +0.596     0.00      +0.052                 14,525 deck     672,451          runs/signoff_pass1.rst
P2      sign-off          +0.437     0.00      +0.066                 0 deck          671,791          runs/signoff_pass2.rst
L8      filled GDS        +0.833     0.00      +0.002     none        0 router        671,450          runs/layout.rst
L9      filled GDS        +0.885     0.00      +0.087     none        0 router        not read         runs/layout.rst
L10     filled GDS        +0.864     0.00      +0.083     none        0 router        not read         runs/layout.rst
P3      sign-off          +0.818     0.00      +0.080                 0 deck          672,901          runs/signoff_pass3.rst
L11     filled GDS        +0.865     0.00      +0.087     none        0 router        673,251          runs/layout.rst
L12     filled GDS        +0.862     0.00      +0.078     none        0 router        672,823          runs/layout.rst
P4      sign-off          +0.717     0.00      +0.064                 0 deck          672,823          runs/signoff_pass4.rst
L12s    filled GDS        +0.810     0.00      +0.037     none        0 router        675,394          runs/layout.rst
L13     filled GDS        +0.881     0.00      +0.085     none        0 router        668,927          runs/layout.rst
P5      sign-off          +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass5.rst
E1      metal-only ECO    +0.739     0.00      +0.085     none        0 router        668,928          runs/eco1.rst
P6      sign-off, 1.0     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass6.rst
P6      sign-off, 1.1     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass6.rst
P7      sign-off, 1.0     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass7.rst
P7      sign-off, 1.1     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass7.rst
A1      1.0 paths, 140    +0.881     0.00                                                              runs/grade_160mhz.rst
G1      routed, 2.0       -0.131     -1.48     +0.094     none        0 router        not read         runs/grade_160mhz.rst
G2      sign-off, 2.0     +0.138     0.00      +0.039     none        0 deck          678,290          runs/grade_160mhz.rst
G3      routed, 2.0       +0.117     0.00      +0.061     none        0 router        not read         runs/grade_160mhz.rst
G4      routed, 2.0       +0.238     0.00      +0.043     none        0 router        not read         runs/grade_160mhz.rst
L1      sign-off, 2.0     +0.231     0.00      +0.033     none        0 deck          676,340          runs/grade_160mhz.rst
L3      routed, 2.0       +0.315     0.00      +0.035     none        0 router        not read         runs/grade_160mhz.rst
P8      sign-off, 1.0     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass8.rst
P8      sign-off, 1.1     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass8.rst
P8      sign-off, 2.0     +0.235     0.00      +0.003                 0 deck          678,328          runs/signoff_pass8.rst
L1      sign-off, 2.1     +0.193     0.00      +0.016     not read    not read        not read         runs/lowpower_21.rst
L2a     sign-off, 2.1     +0.381     0.00      +0.043     not read    not read        not read         runs/lowpower_21.rst
L2b     sign-off, 2.1     +0.389     0.00      +0.005     not read    not read        not read         runs/lowpower_21.rst
L2c     sign-off, 2.1     +0.422     0.00      +0.059     not read    not read        not read         runs/lowpower_21.rst
L3a     sign-off, 2.1     +0.445     0.00      +0.043     not read    not read        not read         runs/lowpower_21.rst
L3b     sign-off, 2.1     +0.359     0.00      +0.066     not read    not read        not read         runs/lowpower_21.rst
L4      sign-off, 2.1     +0.342     0.00      +0.031     not read    0 deck          615,480          runs/lowpower_21.rst
L5, S2  sign-off, 2.1     +0.336     0.00      +0.061     not read    0 deck          615,822          runs/lowpower_21.rst
P9      sign-off, 1.0     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass9.rst
P9      sign-off, 1.1     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass9.rst
P9      sign-off, 2.0     +0.235     0.00      +0.003                 0 deck          678,328          runs/signoff_pass9.rst
P9      sign-off, 2.1     +0.336     0.00      +0.061                 0 deck          615,822          runs/signoff_pass9.rst
P10     sign-off, 1.0     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass10.rst
P10     sign-off, 1.1     +0.739     0.00      +0.085                 0 deck          668,928          runs/signoff_pass10.rst
P10     sign-off, 2.0     +0.235     0.00      +0.003                 0 deck          678,328          runs/signoff_pass10.rst
P10     sign-off, 2.1     +0.336     0.00      +0.061                 0 deck          615,822          runs/signoff_pass10.rst
T1      trial, 2.1        +0.339     0.00      +0.060                 0 router        not read         runs/lowpower_21.rst
M1      routed, 2.2       +0.414     0.00      +0.059     none        0 router        not read         runs/release_22.rst
M2      sign-off, 2.2     +0.400     0.00      +0.058                 not run         not read         runs/release_22.rst
M3      sign-off, 2.2     +0.400     0.00      +0.058                 0 deck          610,279          runs/release_22.rst
M4      release, 2.2      +0.400     0.00      +0.058                 0 deck          610,279          runs/release_22.rst
======  ================  =========  ========  =========  ==========  ==============  ===============  ======================

M1's figures are the flow's final report on its own extraction, M2's those of the whole sign-off of M1 that failed its design check on a bench of 13 runs and was stopped in the DRC, M3's those of the whole sign-off after the fix and M4's those of its ``--release`` run (``runs/release_22.rst``). T1's figures are func mode alone, on the layout tool's own extraction of the trial's database, and its router count is that of the change's own detailed route. P10's are those of the whole runs in sign-off pass 10, which equal P9's and S2's. ``runs/signoff.csv`` holds the main figures of the recorded sign-off runs (pass 8 for release 2.0 under ``gavelo_bin_160mhz``, and pass 6, a ``make signoff`` from a clean checkout, under ``gavelo_bin`` for release 1.0 and ``gavelo_bin_eco1`` for release 1.1), which the sign-off's ``record`` check compares with later runs. Pass 7 wrote them again with the same values. E1's slacks are those of its sign-off in pass 6, and its router count is that of the change's own detailed route. ``runs/simulation.rst``, ``runs/measurements.rst`` and ``runs/mutants.rst`` record the project's own simulations, measurements and the mutant survivors, and ``runs/handoff.rst`` the hand-off views of L10 (run H1), of pass 4 (run H2), of pass 5 (run H3) and of pass 6 (runs H4 for release 1.0 and H5 for release 1.1).
