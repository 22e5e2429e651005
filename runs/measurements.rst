Layout measurements
===================

Gavelo-BIN has targets that the sign-off command does not judge in full: the outline's
utilization, decap and filler in every free site, spare-cell groups, the spacing of wide
TopMetal2 lines, and the clock tree's latency with the macro clock lead. The static drop is
judged by the sign-off at the workload power, and we restate its figure per rail at 1.25 times
that power. Each of these has a short script in ``scripts/``. A script prints its figures and a
``PASS`` or ``FAIL`` line, exits 1 on a miss, and exits 2 when it cannot measure (a missing file,
an unparsed line, no objects found).

The figures below come from sign-off pass 5 (``runs/signoff_pass5.rst``), a ``make signoff``
from a clean checkout, on layout L13: routed DEF ``55186d49b6a24192``, filled GDS
``f34ff187be78b5b7``, and the parasitics that the sign-off extracted from that DEF at each corner.
The figures of pass 4 on L12 are kept in the repository's history.

The constraints set no slew limit on clock paths (no ``set_max_transition -clock_path``), so no
own clock-slew measurement is made. The sign-off's electrical check holds every pin to the
Liberty slew limits.

======================  ===========================  =================================================  =======
Target                  Script                       Result, pass 5                                     Verdict
======================  ===========================  =================================================  =======
Outline, die 1.6:1,     ``measure_outline.py``       die 1.5999:1, 3,028,785 um2, 53.14% at the         PASS
53%                                                  floorplan
Decap and filler        ``measure_decap_fill.py``    0 empty sites, decap 91.91% of the free area       PASS
Spare cells             ``measure_spares.py``        3.83% of the cell area, farthest cell 98.2 um      PASS
TopMetal2 spacing       ``measure_topmetal2.py``     nearest wide run 5.000 um apart                    PASS
Supply points on taps   ``check_power_sources.py``   each of the 20 sign-off points on its own tap      PASS
Clock latency and lead  ``measure_clock.py``         macro lead 1.178 to 1.252 ns (slow corner)         PASS
IR drop per rail        ``measure_ir_drop.py``       0.271% VDD, 0.217% VSS at 1.25 times the power     PASS
======================  ===========================  =================================================  =======

Outline and utilization
-----------------------

The block's outline is the die. Its aspect must lie within 1.592 and 1.608 and its area within
3,025,000 and 3,045,000 um2, the specification's outline goals. The core is the bounding box of
the rows. Utilization counts the standard cells with the scan flops and the macros over the core, and is
held to 53% within one point at the floorplan only. The later figure is printed for the record,
with decap and fill left out.

=============  ===================  ===================  ======================  ===========
Stage          Die (um)             Aspect (core)        Cells and macros (um2)  Utilization
=============  ===================  ===================  ======================  ===========
Floorplan      2,201.28 x 1,375.92  1.5999 (1.6274)      601,724 and 894,860     53.14%
Routed         2,201.28 x 1,375.92  1.5999 (1.6274)      668,928 and 894,860     55.53%
=============  ===================  ===================  ======================  ===========

Up to pass 4 the script judged the core's aspect, and L12's die was 1.5757:1. On L12's floorplan
the new script fails by the die aspect alone.

Decap and filler
----------------

Each row is walked site by site. Cells of LEF class ``CORE SPACER`` are decap (``sg13g2_decap_*``)
or fill (``sg13g2_fill_*``), and the free area is the row area less the other standard cells.
Every free site must hold one of them, and decap must cover at least half of the free area.

The rows where a cell's NWell would stand under 1.8 um from a macro's NWell are cut after
macro placement (``flow/macro_rows.tcl``), and the decap step lifts the halo blockages, so the
rows under the halos are filled like the rest. On L13 decap covers 91.91% of the free area
(88,731 cells) and fill 8.09% (34,326 cells)::

    rows 348, row area 1863073 um2 outside macros
    standard cells 38715 (668928 um2), free area 1194146 um2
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
Item                          Pass 5
============================  ===================================
Groups                        85 (170 scan flops, 85 clock gates,
                              680 gates, 425 tie cells)
Spare area                    25,601 of 668,928 um2, 3.83%
Farthest cell from a group    98.2 um (``u_linebuf.din_q[1][93]``)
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

On L13 TopMetal2 holds 58 merged shapes, 14 of them with parts wider than 5 um: the four ring
sides of 8 um, with the ring openings for the VSS taps, and the 10 um taps. The nearest approach
of a wide line over more than 50 um is 5.000 um, over 218.1 um at (1964.96, 13.24), where the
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
func     slow    pix_clk  5,558      2.361  2.648  2.498  0.287  1.181 to 1.252
func     slow    apb_clk  313        0.746  0.766  0.754  0.020
func     fast    pix_clk  5,558      0.980  1.091  1.041  0.111  0.474 to 0.514
func     fast    apb_clk  313        0.305  0.314  0.309  0.009
bist     slow    pix_clk  5,558      2.361  2.648  2.498  0.287  1.181 to 1.252
bist     fast    pix_clk  5,558      0.980  1.091  1.041  0.111  0.474 to 0.514
shift    slow    pix_clk  5,871      2.361  2.648  2.495  0.287  1.178 to 1.249
shift    fast    pix_clk  5,871      0.980  1.091  1.039  0.111  0.472 to 0.512
capture  slow    pix_clk  5,871      2.361  2.648  2.495  0.287  1.178 to 1.249
capture  fast    pix_clk  5,871      0.980  1.091  1.039  0.111  0.472 to 0.512
=======  ======  =======  =========  =====  =====  =====  =====  ==============

Times are in ns. ``bist`` gives the same ``apb_clk`` figures as ``func``. In ``shift`` and
``capture`` the APB domain runs on ``pix_clk``, so its 313 registers join that clock. The
macro lead is smallest at ``u_linebuf.g_lb[4]`` (``A_CLK``) and largest at ``u_linebuf.g_lb[7]``
(``A_BIST_CLK``) at the slow corner, and the latest register is
``u_linebuf.g_lb[7].u_collar.access_pattern[0]``.

IR drop per rail
----------------

The script reads the ``ir`` check of the sign-off's ``report.json``, takes the drop of each rail
(VDD and VSS) in percent, and multiplies it by 1.25. Each must stay within 2%. A report without
the ``ir`` check, a check that did not pass or fail, or a rail without a figure stops it. On
pass 5::

    VDD: 0.216% (2.60 mV) at the workload power, 0.271% at 1.25 times, limit 2.0%
    VSS: 0.173% (2.08 mV) at the workload power, 0.217% at 1.25 times, limit 2.0%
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
``power_sources_``  the routed DEF's supply pins and the         one VDD point 30 um off its tap, two VSS points on   1
``bad``             configuration's points                       one tap
==================  ===========================================  ===================================================  ====

Not measured or not checked
---------------------------

- The bad inputs of the decap, spare and TopMetal2 scripts were made from layouts before L11;
  those scripts have not changed since. ``outline_bad`` comes from a floorplan of the old outline and fails on
  both the die aspect and the utilization; ``power_sources_bad`` comes from L13.
- Clock slew is left to the sign-off's electrical check, as above.

Pass 6: releases 1.0 and 1.1
----------------------------

Sign-off pass 6 (``runs/signoff_pass6.rst``) ran every measurement on both releases, each with its own sign-off folder's parasitics and report. Release 1.0 (L13) gave every figure of pass 5 in the table above. Release 1.1 is the metal-only change E1 on L13 (``runs/eco1.rst``):

======================  =================================================================  =======
Target                  Result, release 1.1                                                Verdict
======================  =================================================================  =======
Outline                 die 1.5999:1, 3,028,785 um2, 53.14% at the floorplan               PASS
Decap and filler        0 empty sites, decap 91.91% of the free area                       PASS
Spare cells             3.81% of the cell area in free spares, farthest cell 98.2 um;      PASS
                        8 spares in use and counted as logic, 78 of 85 groups full
TopMetal2 spacing       no wide run within 5 um of another                                 PASS
Supply points on taps   each of the 20 sign-off points on its own tap                      PASS
Clock latency and lead  macro lead 1.178 to 1.249 ns (slow corner)                         PASS
IR drop per rail        0.271% VDD, 0.217% VSS at 1.25 times the power                     PASS
======================  =================================================================  =======

The spare measurement now counts a spare whose input has left its tie cell, or whose output drives other logic, as logic. It lists each such spare with its group and the net it joined, and takes the area share, the reach and the make-up of each group over the free spares alone. The measurement's bad case (``tests/cases/spares_bad``) now also holds a spare with an input on a logic net, which is listed as in use, and still fails on its reach and on a group without a clock gate.
