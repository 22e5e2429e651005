Layout measurements
===================

Gavelo-BIN has targets that the sign-off command does not judge: the outline and its
utilization, decap and filler in every free site, spare-cell groups, the spacing of wide
TopMetal2 lines, and the clock tree's latency with the macro clock lead. The static drop is
judged by the sign-off at the workload power, and we restate its figure per rail at 1.25 times
that power. Each of these has a short script in ``scripts/``. A script prints its figures and a
``PASS`` or ``FAIL`` line, exits 1 on a miss, and exits 2 when it cannot measure (a missing file,
an unparsed line, no objects found).

The figures below are from the routed layout of 14:58 (``build/flow/final/gavelo_bin.def``, sha256
``7d770aefd59e13ed...``), its floorplan (``2_4_floorplan_pdn.def``, sha256
``23f9a19e6d30c7ff...``) and the filled GDS of 15:08 made from it (``gavelo_bin.gds``, sha256
``d3455ca2931c040b...``). Clock figures use the parasitics that
``signoff run --only slack,electrical,clocks`` extracted from that DEF at each corner.

======================  =========================  =================================================  ==============
Target                  Script                     Result on the routed layout of 14:58               Verdict
======================  =========================  =================================================  ==============
Outline 1.6:1, 53%      ``measure_outline.py``     core 1.6020:1, 53.06% at the floorplan             PASS
Decap and filler        ``measure_decap_fill.py``  55,184 empty sites, decap 83.70% of the free area  FAIL
Spare cells             ``measure_spares.py``      3.76% of the cell area, farthest cell 98.3 um      PASS
TopMetal2 spacing       ``measure_topmetal2.py``   nearest wide run 5.000 um apart (GDS and DEF)      PASS
Clock latency and lead  ``measure_clock.py``       macro lead 1.128 to 1.341 ns (slow corner)         PASS
IR drop per rail        ``measure_ir_drop.py``     no sign-off report with the ir check               cannot measure
======================  =========================  =================================================  ==============

Outline and utilization
-----------------------

The core is the bounding box of the rows. Its aspect must be 1.6 within 1% (1.584 to 1.616).
Utilization counts the standard cells with the scan flops and the macros over the core, and is
held to 53% within one point at the floorplan only. The later figure is printed for the record,
with decap and fill left out.

=============  ===================  ===================  ======================  ===========
Stage          Core (um)            Aspect               Cells and macros (um2)  Utilization
=============  ===================  ===================  ======================  ===========
Floorplan      2,125.44 x 1,326.78  1.6020 (die 1.5757)  601,379 and 894,860     53.06%
Routed, 14:58  2,125.44 x 1,326.78  1.6020               672,451 and 894,860     55.58%
=============  ===================  ===================  ======================  ===========

Note that the die, with 30.24 um round the core, is 1.5757:1. The plan derives the 1.6:1 for
the core, so the script judges the core.

Decap and filler
----------------

Each row is walked site by site. Cells of LEF class ``CORE SPACER`` are decap (``sg13g2_decap_*``)
or fill (``sg13g2_fill_*``), and the free area is the row area less the other standard cells.
Every free site must hold one of them, and decap must cover at least half of the free area.

On the routed layout decap covers 83.70% of the free area (81,939 cells) and fill 8.01%, but
55,184 sites in 482 gaps hold nothing::

    empty sites 55184 in 482 gaps (55184 of them under hard placement blockages)
      gap of 804.48 um at (30.24, 1013.04)

Every empty site lies under the 20 um hard placement blockages that keep cells off the macros.
The decap step skips them, and so does the filler placement after routing. The gaps close if
the halo blockages are removed before decap and filler placement, or if the rows under the halos
are cut, so that those sites no longer exist.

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
Item                          Routed layout of 14:58
============================  ===================================
Groups                        84 (168 scan flops, 84 clock gates,
                              672 gates, 420 tie cells)
Spare area                    25,300 of 672,451 um2, 3.76%
Farthest cell from a group    98.3 um (``rebuffer7593``)
Unconnected or untied inputs  none
============================  ===================================

Measured along the axes instead of in a straight line, the farthest cell lies 125.0 um from a
group, so the target holds either way. The script writes the spare-cell map for hand-off, one
line per cell: group, group centre, instance, master and place in um.

TopMetal2 spacing
-----------------

Lines wider than 5 um are found by an opening of the TopMetal2 shapes by 2.5 um and one database
unit, so a line of exactly 5 um is not wide. A projection space check then finds every pair of
facing edges closer than 5 um whose parallel run exceeds 50 um, and a pair counts where one of its
edges lies on a wide part for more than 50 um. The script reads layer 134/0 of the GDS (fill on
134/22 can be added), or the special wires and pins of a DEF. The same check out to 20 um gives
the nearest approach.

The GDS and the DEF give the same result. TopMetal2 holds 44 straps of 5.0 um and four ring
sides of 8 um, with the ten supply taps of each rail on the rings. The north and south VDD and
VSS rings run side by side over 2,149.4 um exactly 5.000 um apart, which meets the rule with no
margin. The straps are not wide, so their 5 um gaps do not count. With the 21,352 fill shapes
of 134/22 added, the nearest approach stays 5.000 um.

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
func     slow    pix_clk  5,556      2.380  2.777  2.521  0.396  1.128 to 1.341
func     slow    apb_clk  313        0.742  0.788  0.765  0.046
func     fast    pix_clk  5,556      0.956  1.093  1.017  0.136  0.435 to 0.519
func     fast    apb_clk  313        0.309  0.327  0.319  0.018
bist     slow    pix_clk  5,556      2.380  2.777  2.521  0.396  1.128 to 1.341
bist     fast    pix_clk  5,556      0.956  1.093  1.017  0.136  0.435 to 0.519
shift    slow    pix_clk  5,869      2.380  2.777  2.522  0.396  1.129 to 1.342
shift    fast    pix_clk  5,869      0.956  1.093  1.018  0.136  0.436 to 0.520
capture  slow    pix_clk  5,869      2.380  2.777  2.522  0.396  1.129 to 1.342
capture  fast    pix_clk  5,869      0.956  1.093  1.018  0.136  0.436 to 0.520
=======  ======  =======  =========  =====  =====  =====  =====  ==============

Times are in ns. ``bist`` gives the same ``apb_clk`` figures as ``func``. In ``shift`` and
``capture`` the APB domain runs on ``pix_clk``, so its 313 registers join that clock. The
earliest macro clock pin is on ``u_linebuf.g_lb[4]``, and the latest register is
``u_linebuf.din_q[3][95]``.

IR drop per rail
----------------

The script reads the ``ir`` check of the sign-off's ``report.json``, takes the drop of each rail
(VDD and VSS) in percent, and multiplies it by 1.25. Each must stay within 2%. A report without
the ``ir`` check, a check that did not pass or fail, or a rail without a figure stops it. No
sign-off run with the ``ir`` check has been made on this layout, so the drop is not measured.
The names under which the report gives a rail's figure were not seen either. The script takes
a figure ``ir_drop_pct_RAIL`` or an item named after the rail whose text holds a percentage,
and must be checked against the first real report.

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

- The IR drop is not measured, as above.
- The decap and filler target fails on the sites under the macro halos.
- The figures rest on the layout of 14:58, which is not the final one.
