Layout measurements
===================

Gavelo-BIN has targets that the sign-off command does not judge: the outline and its
utilization, decap and filler in every free site, spare-cell groups, the spacing of wide
TopMetal2 lines, and the clock tree's latency with the macro clock lead. The static drop is
judged by the sign-off at the workload power, and we restate its figure per rail at 1.25 times
that power. Each of these has a short script in ``scripts/``. A script prints its figures and a
``PASS`` or ``FAIL`` line, exits 1 on a miss, and exits 2 when it cannot measure (a missing file,
an unparsed line, no objects found).

The figures below come from sign-off pass 4 (``runs/signoff_pass4.rst``), the first ``make
signoff`` from a clean checkout, on layout L12: routed DEF ``c4fefd10819a800a``, filled GDS
``d54fe5a88f8c8d50``, and the parasitics that the sign-off extracted from that DEF at each corner.
Earlier figures, from the routed layout of 14:58 before layout L4, are kept in the repository's
history.

The constraints set no slew limit on clock paths (no ``set_max_transition -clock_path``), so no
own clock-slew measurement is made. The sign-off's electrical check holds every pin to the
Liberty slew limits.

======================  =========================  =================================================  =======
Target                  Script                     Result, pass 4                                     Verdict
======================  =========================  =================================================  =======
Outline 1.6:1, 53%      ``measure_outline.py``     core 1.6020:1, 53.07% at the floorplan             PASS
Decap and filler        ``measure_decap_fill.py``  0 empty sites, decap 91.86% of the free area       PASS
Spare cells             ``measure_spares.py``      3.76% of the cell area, farthest cell 97.3 um      PASS
TopMetal2 spacing       ``measure_topmetal2.py``   nearest wide run 5.000 um apart                    PASS
Clock latency and lead  ``measure_clock.py``       macro lead 1.251 to 1.344 ns (slow corner)         PASS
IR drop per rail        ``measure_ir_drop.py``     0.284% VDD, 0.215% VSS at 1.25 times the power     PASS
======================  =========================  =================================================  =======

Outline and utilization
-----------------------

The core is the bounding box of the rows. Its aspect must be 1.6 within 1% (1.584 to 1.616).
Utilization counts the standard cells with the scan flops and the macros over the core, and is
held to 53% within one point at the floorplan only. The later figure is printed for the record,
with decap and fill left out.

=============  ===================  ===================  ======================  ===========
Stage          Core (um)            Aspect               Cells and macros (um2)  Utilization
=============  ===================  ===================  ======================  ===========
Floorplan      2,125.44 x 1,326.78  1.6020 (die 1.5757)  601,724 and 894,860     53.07%
Routed         2,125.44 x 1,326.78  1.6020               672,823 and 894,860     55.59%
=============  ===================  ===================  ======================  ===========

Note that the die, with 30.24 um round the core, is 1.5757:1. The plan derives the 1.6:1 for
the core, so the script judges the core.

Decap and filler
----------------

Each row is walked site by site. Cells of LEF class ``CORE SPACER`` are decap (``sg13g2_decap_*``)
or fill (``sg13g2_fill_*``), and the free area is the row area less the other standard cells.
Every free site must hold one of them, and decap must cover at least half of the free area.

The rows where a cell's NWell would stand under 1.8 um from a macro's NWell are cut after
macro placement (``flow/macro_rows.tcl``), and the decap step lifts the halo blockages, so the
rows under the halos are filled like the rest. On L12 decap covers 91.86% of the free area
(89,106 cells) and fill 8.14% (34,779 cells)::

    rows 351, row area 1872201 um2 outside macros
    standard cells 39253 (672823 um2), free area 1199378 um2
    empty sites 0 in 0 gaps (0 of them under hard placement blockages)

Before that change, 55,184 sites under the 20 um halo blockages held nothing (layout L10).

Spare cells
-----------

Spare cells are the standard cells with ``spare`` in their instance name. Where each such name
carries a number after ``spare`` (the flow names them ``spare_N_ROLE``), the number gives the
group. Otherwise cells within 15 um of one another form a group. A group needs at least two
scan flops, one clock gate and six other gates. Every input is tied to a tie cell or a supply,
except a clock pin, which only has to be connected. The area share counts every spare cell,
tie cells included, against all standard cells without decap and fill. The reach is the
straight-line distance from each cell's centre to the nearest group's outline.

============================  ===================================
Item                          Pass 4
============================  ===================================
Groups                        84 (168 scan flops, 84 clock gates,
                              672 gates, 420 tie cells)
Spare area                    25,300 of 672,823 um2, 3.76%
Farthest cell from a group    97.3 um (``rebuffer7422``)
Unconnected or untied inputs  none
============================  ===================================

The script writes the spare-cell map for hand-off, one
line per cell: group, group centre, instance, master and place in um.

TopMetal2 spacing
-----------------

Lines wider than 5 um are found by an opening of the TopMetal2 shapes by 2.5 um and one database
unit, so a line of exactly 5 um is not wide. A projection space check then finds every pair of
facing edges closer than 5 um whose parallel run exceeds 50 um, and a pair counts where one of its
edges lies on a wide part for more than 50 um. The script reads layer 134/0 of the GDS (fill on
134/22 can be added), or the special wires and pins of a DEF. The same check out to 20 um gives
the nearest approach.

On L12 TopMetal2 holds 58 merged shapes, 14 of them with parts wider than 5 um: the four ring
sides of 8 um, with the ring openings for the VSS taps, and the 10 um taps. The nearest approach
of a wide line over more than 50 um is 5.000 um, over 216.5 um at (1951.14, 13.24), where the
VDD and VSS rings run side by side from the last tap opening towards the corner. The straps are 5.0 um and not wide, so
their 5 um gaps do not count.

Clock latency and macro lead
----------------------------

One OpenROAD session for each mode and corner reads the LEFs, that corner's Liberty files, the
DEF, the parasitics and the mode's SDC, and propagates the clocks. At every register clock pin
(macros apart) it takes the active edge's early and late arrival, and we use the midpoint,
which takes the symmetric 5% derate out again. The macro clock pins (``A_CLK`` and
``A_BIST_CLK``) are compared with the mean register arrival of their clock.

The lead is judged at the slow corner in ``func`` and ``bist`` and must lie between 0.71 and
1.56 ns. The lower bound covers the slow-corner DIN hold of 1.08 ns less a launching flop's
0.37 ns clock to output. The upper bound keeps 4 ns for input setup (at most 1 ns) in the
7.143 ns period after 0.214 ns of uncertainty and the 0.37 ns. A clock driver without
parasitics stops the measurement.

=======  ======  =======  =========  =====  =====  =====  =====  ==============
Mode     Corner  Clock    Registers  Min    Max    Mean   Skew   Macro lead
=======  ======  =======  =========  =====  =====  =====  =====  ==============
func     slow    pix_clk  5,556      2.645  2.996  2.761  0.351  1.251 to 1.343
func     slow    apb_clk  313        0.763  0.808  0.782  0.045
func     fast    pix_clk  5,556      1.080  1.190  1.127  0.110  0.474 to 0.531
func     fast    apb_clk  313        0.319  0.332  0.326  0.013
bist     slow    pix_clk  5,556      2.645  2.996  2.761  0.351  1.251 to 1.343
bist     fast    pix_clk  5,556      1.080  1.190  1.127  0.110  0.474 to 0.531
shift    slow    pix_clk  5,869      2.645  2.996  2.761  0.351  1.251 to 1.344
shift    fast    pix_clk  5,869      1.080  1.190  1.127  0.110  0.474 to 0.531
capture  slow    pix_clk  5,869      2.645  2.996  2.761  0.351  1.251 to 1.344
capture  fast    pix_clk  5,869      1.080  1.190  1.127  0.110  0.474 to 0.531
=======  ======  =======  =========  =====  =====  =====  =====  ==============

Times are in ns. ``bist`` gives the same ``apb_clk`` figures as ``func``. In ``shift`` and
``capture`` the APB domain runs on ``pix_clk``, so its 313 registers join that clock. The
macro lead is smallest at ``u_acc4.g_acc[0]`` (``A_BIST_CLK``) and largest at ``u_linebuf.g_lb[3]``
(``A_CLK``), and the latest register is ``u_linebuf.g_lb[6].u_sram.dout_q[39]``.

IR drop per rail
----------------

The script reads the ``ir`` check of the sign-off's ``report.json``, takes the drop of each rail
(VDD and VSS) in percent, and multiplies it by 1.25. Each must stay within 2%. A report without
the ``ir`` check, a check that did not pass or fail, or a rail without a figure stops it. On
pass 4::

    VDD: 0.227% (2.72 mV) at the workload power, 0.284% at 1.25 times, limit 2.0%
    VSS: 0.172% (2.06 mV) at the workload power, 0.215% at 1.25 times, limit 2.0%
    IR DROP PASS: every rail within 2.0% at 1.25 times the workload power

The drop analysis sees each SRAM as its abstract and draws its current at the macro's supply
pins, so these figures are estimates.

Bad inputs
----------

Each script was run once on a bad input in ``tests/cases/``, made by the ``make_case.py`` beside
it, and each failed.

==================  ===========================================  ===================================================  ====
Case                Made from                                    Fault                                                Exit
==================  ===========================================  ===================================================  ====
``outline_bad``     the floorplan DEF of the same run            140 rows added (1.145:1), 200 cells kept (22.73%)    1
``decap_fill_bad``  ten rows of the routed DEF at (1000, 600)    three fill cells removed, three decap cells of four  1
                                                                 made fill (decap 17.98% of the free area)
``spares_bad``      a strip of the routed DEF from ``spare_46``  other groups and the clock gate deleted, one input   1
                                                                 moved to a signal net (112 cells beyond 150 um)
``topmetal2_bad``   the routed DEF's TopMetal2 wires             north VSS ring 1 um closer to VDD (4.000 um)         1
``clock_bad``       written whole by its script                  macro clocked through six buffers (lead -0.944 ns)   1
``ir_drop_bad``     a sign-off ``report.json``                   the ``ir`` check removed                             2
==================  ===========================================  ===================================================  ====

Not measured or not checked
---------------------------

- The bad inputs were made from layouts before L11; the scripts have not changed since.
- Clock slew is left to the sign-off's electrical check, as above.
