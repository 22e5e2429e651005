Layout runs
===========

The layout flow takes the placed design through the clock tree, routing and finishing to
the filled GDS. ``make route`` runs the stock flow's tree, global routing, detailed routing,
fill cell and final steps with our hooks, and ``make gds`` streams the routed DEF with the
cells' and macros' GDS, adds metal and active fill, and checks the kit's density rules.
``make layout`` does both and draws ``doc/layout.png``. Every step runs on four threads,
except detailed routing on eight.

Timing below is read after each stage in a session per mode and corner, with the committed
constraints of the mode, propagated clocks and the stage's own parasitics: placement
estimates after the tree, global route estimates after global routing, and extraction with
the platform's rules on the final database. Slow is 1.08 V and 125 C, fast 1.32 V and
-40 C. Figures are in ns.

Summary
-------

Runs L1 to L4 used the netlist ``build/synth/gavelo_bin.synth.v`` of 14:44 (sha256
``32f7a2b9dc859e46...``), 30,483 cells. The RTL then changed (reset behaviour of the
register block and the macro clocks), and L5 to L7 used the netlist of 15:45 (sha256
``6fe08663e8a3cc99...``), 30,384 cells. Both have 5,701 registers and 12 macros, and every
run had the outline frozen at a core of 2,125.44 x 1,326.78 um.

=====  ==============  ========  ======  ========  ========================  ============  ==============  ==========================================
Run    Stage reached   WNS       TNS     Hold      Overflow                  DRC, router   Cell area       Decision
=====  ==============  ========  ======  ========  ========================  ============  ==============  ==========================================
L1     clock tree      +0.895    0.00    +0.100    not run                   not run       not read        macro gates too late on the tree's leaves
L2     clock tree      +0.976    0.00    +0.100    not run                   not run       not read        feed them by buffer chains from the trunk
L3     final           +0.870    0.00    -0.022    none, 3,664 edges tight   5,760         not read        narrower Metal5 straps, test-mode hold
L4     filled GDS      +0.756    0.00    +0.052    none, 2,985 edges tight   0             672,451 um2     good for its netlist
L5     final           -0.199    -0.20   -0.021    none                      0             not read        reset trees, chain heads, hold after GRT
L6     filled GDS      +0.365    0.00    +0.021    none, 3,595 edges tight   0             671,990 um2     tap pins onto the manufacturing grid
L7     filled GDS      +0.513    0.00    +0.029    none, 2,529 edges tight   0             671,791 um2     sign-off pass 2
L8     filled GDS      +0.833    0.00    +0.002    none                      0             671,450 um2     halo rows filled: NW.b1 at sign-off
L9     filled GDS      +0.885    0.00    +0.087    none                      0             not read        repair took the port buffers out
L10    filled GDS      +0.864    0.00    +0.083    none                      0             not read        buffers kept; Metal3 fill at 0.5 um
L11    filled GDS      +0.865    0.00    +0.087    none, 2,747 edges tight   0             673,251 um2     halo rows cut clear of the macro NWell
L12    filled GDS      +0.862    0.00    +0.078    none, 2,590 edges tight   0             672,823 um2     taps reach the die edge
L12s   filled GDS      +0.810    0.00    +0.037    none, 2,245 edges tight   0             675,394 um2     no Metal5 straps over the logic
L13    filled GDS      +0.881    0.00    +0.085    none, 1,905 edges tight   0             668,927 um2     die at 1.6:1, new frozen outline
=====  ==============  ========  ======  ========  ========================  ============  ==============  ==========================================

Run L1
------

The clock gates of the line-buffer pairs, the accumulator macros and the staging pair each
drive their macros' ``A_CLK`` and ``A_BIST_CLK`` together with the 64 to 96 capture
registers beside them. The registers must stay on time with the rest of the tree, so each
of these seven gates gets a twin with the same enables that drives the macro pins alone.
The twin's clock input is left open while the tree is built, so the macros are no sinks of
it, and is joined to a tree net afterwards.

In L1 each twin took the tree net nearest to it whose arrival came closest to the target.
The tree starts from ``pix_clk`` at the middle of the south edge and reaches the macro
stacks at the east and west edges late, so every net within 300 um of a twin arrived at
1.4 ns or later against a register mean of 2.58 ns::

    macro clock u_linebuf.g_lb[2].u_sram.u_macro/A_CLK: 2.182 ns, 0.400 ns ahead of the register mean 2.582 ns
    macro clock u_linebuf.g_lb[5].u_sram.u_macro/A_CLK: 1.753 ns, 0.829 ns ahead of the register mean 2.582 ns

The macros were 0.40 to 0.83 ns ahead, and hold repair after the tree put in 513 buffers.

Run L2
------

Each twin is now fed from an earlier trunk net through a chain of ``sg13g2_buf_8``, one
every 300 um, and the net is chosen so that its arrival plus 0.15 ns a buffer and 0.4 ns
for the gate comes nearest 1 ns ahead of the mean. Two to six buffers were used. The
macros came 0.97 to 1.08 ns ahead, and hold repair after the tree put in 267 buffers.

Run L3
------

Global routing ended with 3,664 gcell edges over the adjusted capacity (the flow keeps 65%
of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 in reserve) and none over the real
tracks. The tightest area is at the mouth of the channel between LB0 and LB1. Detailed
routing finished its signal nets in 12 s, but left violations that it could not clear::

    Violations left: 5760 Cut Short on TopVia1.
    violation type: Cut Short  srcs: net:VSS  bbox = (48.7700, 166.4800) - (49.1900, 166.5300) on Layer TopVia1

The Metal5 straps over the logic, 2.2 um wide, overlapped the Metal5 pads (1.26 um) of
the rails' via stacks to TopMetal1, so at every crossing with a TopMetal1 strap two
TopVia1 arrays of one net overlapped by 0.05 um. The straps are now 1.8 um wide and centred
between two rails, 0.36 um clear of both pads.

The test modes failed hold at the fast corner by 22 ps, on the removal of the APB reset
synchronizer from ``apb_rst_n``. In ``shift`` and ``capture`` the reset comes straight
from the pin with a minimum input delay of 0, while the flow repairs against ``func``,
where the reset's hold is not timed::

    Startpoint: apb_rst_n (input port clocked by pix_clk)
    Endpoint: u_apb_reset_sync.stage1$_DFF_PN0_ (removal check against rising-edge clock pix_clk)
      -0.022   slack (VIOLATED)

A step after the tree now reads ``constraints/capture.sdc`` and then
``constraints/shift.sdc``, each in a session of its own, and repairs hold there with a
margin of 0.05 ns. It added one delay buffer.

Run L4
------

Detailed routing closed with no violation, and every mode met setup and hold at both
corners: +0.756 ns setup (``func``, slow) and +0.052 ns hold (``func``, fast) in our
final report. On its DEF the sign-off's ``slack``, ``electrical``, ``clocks``,
``placement``, ``macros``, ``grid``, ``routing`` and ``antenna`` checks passed, with a
setup slack of +0.596 ns, a hold slack of +0.052 ns and a port register skew of 0.223 ns.

Run L5
------

The netlist of 15:45 broke three things that L4 had met, in the flow as L4 left it.

The pixel reset's recovery at the macro collars failed by 0.16 ns. Repair on the placement
had strung the reset nets (661 and 311 pins behind the synchronizers' bypass muxes) into
chains of up to 30 buffers across the die, 5 ns from the synchronizer to a collar flop::

    Startpoint: u_pix_reset_sync.stage2$_DFF_PN0_
    Endpoint: u_acc4.g_acc[1].u_collar.macro_bist_en$_DFF_PN0_ (recovery check against rising-edge clock pix_clk)
       3.802 ^ _0951_/X (sg13g2_mux2_1)
       4.096 ^ load_slew14622/X (sg13g2_buf_2)
       ...
      -0.199   slack (VIOLATED)

Taking the buffers out and running ``repair_design`` again built the same kind of chain
(-0.20 ns).
The hook after the tree now takes out the buffers behind every driver of over 256 reset
pins and has the tree builder buffer these nets as balanced trees of eight. In a trial on
the L5 database the worst recovery slack went from -0.20 to +4.83 ns.

Chain 1 began at ``u_regs.u_fail_map_sync.q[3]``, an APB-domain flop. ``scan_in`` is timed
on the pixel clock in every mode, so in ``func`` the port made a crossing to ``apb_clk``
bounded at 7.143 ns, which its input delay from the mean arrival alone (6.893 ns) nearly
fills (-0.202 ns). The stitch now moves the first pixel-domain flop of a chain to its head.

The test-mode hold that the step after the tree repaired moved again during the sizing at
global routing (RSZ-9969), by 0.1 ns, and ``irq`` failed its output hold in ``shift`` and
``capture`` by 14 to 20 ps. The test-mode step now runs after global routing, on the
global routes, with incremental routing of the nets that it changes and a margin of
0.1 ns. In L6 it added 117 hold buffers for ``capture`` and 8 for ``shift``.

Run L6
------

Detailed routing closed with no violation, and every mode met setup and hold at both
corners: +0.365 ns setup (``func``, slow) and +0.021 ns hold (test modes, fast) in our
final report, +0.295 and +0.063 ns by the sign-off, which passed ``slack``,
``electrical``, ``clocks``, ``placement``, ``macros``, ``grid``, ``routing`` and
``antenna``. The kit's density deck found no marker.

We ran the kit's DRC deck (``run_drc.py``, main rules, density left to the step above) on
L6's filled GDS, in 20 minutes on four processes. Every table was clean except the
off-grid one::

    Violated rules are : {'metal1_pin_Offgrid', 'topmetal2_pin_Offgrid'}

The 9,728 Metal1 markers all lie inside the SRAM macros. The kit's own macro GDS holds 513
(256x48) and 667 (256x64) Metal1 pin shapes off the 5 nm grid, so these come with the
macros. The 64 TopMetal2 markers are the power taps, whose centres at fifths of the core
width fell on 1 nm (x = 237.784 um at a tap's edge). Tap centres are now put on a 10 nm
grid. The decap cells broke no Metal1 rule.

Run L7
------

L7 is the flow as committed, and differs from L6 only in the tap pins. Detailed routing
closed with no violation, and every mode meets setup and hold at both corners. The
results after global routing differ from L6's although the tree step gave the same
figures, so global routing and its repairs on four threads do not repeat exactly.
The sign-off's ``placement``, ``macros``, ``grid``, ``routing`` and ``antenna`` checks
passed on its DEF (``build/f3/so_layout``), with no marker from the router's checker and
no open or short. They note that the checker skips some LEF58_ENCLOSURE rules of the LEF
and holds nets with a non-default rule to the LEF's spacing. The kit's off-grid table on
the filled GDS now finds only the 9,728 Metal1 pin markers inside the macros, and the
deck's other tables (main rules, 17 minutes on four processes, ``build/f3/drc``) found no
marker.

=====================  =======  ==============  ==============  ==============  ==============
Stage                  Mode     Setup, slow     Hold, slow      Setup, fast     Hold, fast
=====================  =======  ==============  ==============  ==============  ==============
Clock tree             func     +0.975          +0.273          +1.777          +0.094
Clock tree             shift    +12.487         +0.271          +16.180         +0.068
Global route and hold  func     +0.583          +0.293          +1.575          +0.102
Global route and hold  shift    +12.543         +0.293          +16.079         -0.000
Final                  func     +0.513          +0.295          +1.553          +0.080
Final                  bist     +0.513          +0.295          +1.553          +0.080
Final                  shift    +12.625         +0.283          +16.146         +0.029
Final                  capture  +12.625         +0.283          +16.146         +0.029
=====================  =======  ==============  ==============  ==============  ==============

``bist`` gave the ``func`` figures and ``capture`` the ``shift`` figures at every stage, and
TNS is 0 everywhere (the test modes' -0.000 after global routing rounds a slack of under
0.5 ps). With the test-mode hold step before global routing (a run between L5 and L6),
``func`` setup stood at +0.871 ns after global routing, against +0.440 (L6) and +0.583 ns
(L7) with the step after it. The test modes time setup at 40 ns, so their hold repair
sees no reason to spare the paths that bind ``func``.

We ran the sign-off's ``slack``, ``electrical`` and ``clocks`` checks on the routed DEF
(``build/f3/so_timing``). All three passed. The sign-off reads slow with maximum and fast
with minimum RC, where our reports use one set of rules, so its setup slack is 76 ps
lower than ours (160 ps in L4, 70 ps in L6).

==========================  ===========================  ===========================
Figure                      Our final report             Sign-off
==========================  ===========================  ===========================
Setup, func, slow           +0.513                       +0.437
Setup, func, fast           +1.553                       +1.529
Hold, func, slow            +0.295                       +0.297
Hold, func, fast            +0.080                       +0.066
Hold, shift, fast           +0.029                       +0.066
Clock latency, slow         2.63 to 2.71 (tree step)     2.87
Register skew                                            0.410
Port register skew                                       0.206 (0.300 allowed)
Largest clock slew                                       57 ps
==========================  ===========================  ===========================

Clock tree
~~~~~~~~~~

The tree has leaves of eight sinks at most (the kit's fanout limit), and the tree builder
holds its skew to 0.2 ns (``tools/tools.mk``). It reported a latency of 2.63 to 2.71 ns
and a largest register slew of 84 ps. After the tree the constraints are read again, so
that port budgets count from the mean arrival, and setup and hold are repaired at both
corners with a hold margin of 0.1 ns.

=====================  =======================  ==============================
Macro                  A_CLK, slow              Ahead of the register mean
=====================  =======================  ==============================
ACC0, ACC1             1.795, 1.700             0.99, 1.09
LB0, LB1               1.724                    1.06
LB2, LB3               1.764                    1.02
LB4, LB5               1.730                    1.06
LB6, LB7               1.802                    0.99
STG0, STG1             1.719                    1.07
=====================  =======================  ==============================

These are placement estimates at the tree step, against a register mean of 2.788 ns. The
macro clocks were not read again on the routed layout.

Hold cells
~~~~~~~~~~

The repair logs count 768 hold buffers: 388 after the tree, 268 at global routing and 112
in the test-mode step (103 for ``capture``, 9 for ``shift``). The final database holds 772
cells under hold repair's names, and 352 of them stand between a macro input and its
launch flop, against the plan's budget of 1,400.

Finishing
~~~~~~~~~

====================================  ============================================
Item                                  Result
====================================  ============================================
Die                                   2,185.92 x 1,387.26 um
Core                                  2,125.44 x 1,326.78 um
Logic cells                           37,677 cells, 646,491 um2
Spare cells                           84 groups, 1,344 cells, 25,300 um2
Utilization                           55.6% (cells and macros over the core)
Spare share of the cell area          3.77%
Farthest cell from a spare group      127.3 um
Decap                                 82,090 cells, 91.4% of the free area
Fill cells                            33,850 cells in the rest
Antenna violations                    0 (16 diodes at global route, 11 diodes and
                                      157 metal jumpers in routing)
Router violations                     0
====================================  ============================================

A spare group holds two ``sg13g2_sdfrbpq_1``, one ``sg13g2_slgcp_1``, eight gates (nand2,
nor2, inv, buf, mux2, a21oi, xor2, and2) and five tie cells, about 301 um2. The groups
stand on a grid of 163.5 x 165.8 um over the core, points on a macro or its halo move to
the nearest free place, and a group is added wherever a cell stays more than 140 um from
every group. The flops take ``pix_clk`` and every other input is tied. The map
(``build/flow/final/spare_cells.txt``) gives each group where its cells stand in the final
layout.

Decap is placed before detailed routing in every gap of six sites or more, one site in
from each neighbour, and plain fill cells take the rest after routing.

Metal and active fill
~~~~~~~~~~~~~~~~~~~~~

Fill is added to the GDS in square tiles on regular grids, largest first. A tile is placed
where no drawn shape of its layer, and no tile of an earlier pass, comes within its space,
and Metal1 to Metal4 are left alone over the macros, whose own metal fills them. Activ
fill never lies over a cell and keeps 1.1 um from every cell outline. Density is the kit's
deck on the filled GDS, over the die, with its limits in brackets. The deck's windows of
800 um found no marker either.

=============  ==============================  =======  ========================  ===========  ==================
Layer          Tiles at pitch (um)             Space    Tiles                     Fill share   Density, deck
=============  ==============================  =======  ========================  ===========  ==================
Activ          3.4 at 5.0                      1.1      7,300                     2.8%         37.9% (35 to 55)
GatPoly        none                                                                            23.3% (15 or more)
Metal1         2.5 at 3.1, 1.2 at 1.8, 1.0     0.6      16,884 + 9,071 + 8,240    4.2%         41.0% (35 to 60)
               at 1.6
Metal2         2.5 at 3.0, 1.2 at 1.7, 1.0     0.5      93,851 + 59,615 + 47,848  23.8%        38.6% (35 to 60)
               at 1.5
Metal3         as Metal1                       0.6      70,422 + 33,000 + 19,125  16.7%        36.2% (35 to 60)
Metal4         as Metal1                       0.6      77,258 + 54,065 + 23,400  19.3%        38.7% (35 to 60)
Metal5         as Metal1                       0.6      104,085 + 59,508 +        25.1%        40.8% (35 to 60)
                                                        25,325
TopMetal1      6.0 at 9.0                      3.0      21,794                    25.9%        40.1% (25 to 70)
TopMetal2      6.0 at 9.0                      3.0      19,630                    23.3%        41.3% (25 to 70)
=============  ==============================  =======  ========================  ===========  ==================

Three tries decided the fill's settings:

- One pass of 2.5 um tiles at 3.7 um with 1.0 um of space left Metal2 to Metal5 at 27.0 to
  31.3% over the die, under the 35% minimum, and 16 windows of 800 um on Metal2 to Metal4
  under the local minimum of 25% (20 markers, L4). The routed layers leave few gaps of
  4.5 um, so the space came down to 0.6 um and passes of smaller tiles were added.
- The kit's DRC deck then found 2,652 markers on the Activ fill of L4 (AFil.c and AFil.d),
  tiles as close as 0.76 um to the cells' contacts and n-well. The keep-out had been drawn
  by growing the raster pixels instead of the shapes, and KLayout's rasterizer clips a
  pixel to its pitch, so the space held on two sides of a tile only. The shapes are now
  grown instead, and a trial of the tiler against one box left no tile within the space.
- On L6, one 800 um window of Metal2 stood at 24.95% (M2Fil.h), 304 um2 short, where the
  cells' pin stubs crowd Metal2. Metal2 now keeps 0.5 um of space.


Power taps
~~~~~~~~~~

The outline freeze leaves the taps where they were. Each rail has five TopMetal2 taps on
the ring's north side and five on its south side, at x = 242.78, 667.87, 1,092.96,
1,518.05 and 1,943.14 um.

=====  ===========  ===========
Rail   North, y     South, y
=====  ===========  ===========
VDD    1,378.02     9.24
VSS    1,365.02     22.24
=====  ===========  ===========

Stage times
~~~~~~~~~~~

==========================  ==========
Stage                       Time (s)
==========================  ==========
Floorplan                   5
Placement                   18
Clock tree                  23
Global route                22
Test-mode hold              8
Detailed route (8 threads)  12
Fill cells and final        6
GDS merge                   11
Metal and active fill       163
Density deck                306
Timing, 24 sessions         about 50
==========================  ==========

Run L8
------

L8 answers the two findings of the project's own checks on L7. After stitching, most chains
ended on a flop without reset, so ``scan_out`` was unknown after reset in functional use
(``make xcheck-layout``). Each ``scan_out`` is now driven by an AND gate with ``test_mode``
in place of the buffer, and the chain tracers of the floorplan check and the shift
simulation pass through it. The decap and fill check found 55,184 sites under the hard
placement blockages of the macro halos with neither decap nor fill. The decap step now
removes those blockages, which have served placement and repair, before it places decap, and
fill after routing covers the rest.

``make layout`` took 8 min 40 s. The netlist is the frozen one (sha256
``6fe08663e8a3cc99``); routed DEF ``8443b6ee68d947ed``, filled GDS ``b93fc6bbdd30c2f3``.

==========================  =================  =================
Item                        L7                 L8
==========================  =================  =================
Setup, func, slow           +0.513 ns          +0.833 ns
Hold, func, fast            +0.080 ns          +0.002 ns
Hold, shift, fast           +0.029 ns          +0.031 ns
Empty sites                 55,184             0
Decap share of free area    83.8%              92.0%
scan_out after reset        unknown            0
Hold cells                  429                448
==========================  =================  =================

The worst fast-corner hold end is now ``scan_in[2]`` into the first flop of chain 2 in
``func``, with the scan input's minimum input delay of 0 ns. The density deck finds no
marker, and the scan shift simulation, the reset X check on the layout netlist and every
layout measurement pass on L8.

The whole sign-off on L8 (pass 3 attempt, ``build/lead/so_full4.log``) failed two checks
that had passed on L7::

    FAIL  electrical   36 of 37 items passed, 98 s
            fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[1],
            scan_out[2], scan_out[3], scan_out[4], scan_out[5] and 2 more
    FAIL  drc          3 of 4 items passed, 1384 s
            fail rule/NW.b1: 784 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' at (1623.88, 690.45) in gavelo_bin, ...

The AND gates met the ports directly, and the decap and fill in the rows against the macro
edges put their NWell closer than 1.8 um to the macros' own NWell. The halo change was
taken back: filling those rows needs the rows nearest each macro edge cut first, which is
left for the next run. L9 keeps the ``scan_out`` gates, each with a buffer at the port.

Run L9
------

L9 is L7's flow with the ``scan_out`` gates of L8, each followed by a ``sg13g2_buf_2`` at the
port, and without L8's halo change. ``make layout`` took about 10 minutes. Routed DEF
``49b908376c4bb956``, filled GDS ``6eafe19e811e757a``, from the frozen netlist
``6fe08663e8a3cc99``.

==========================  =================  =================
Item                        L7                 L9
==========================  =================  =================
Setup, func, slow           +0.513 ns          +0.885 ns
Hold, func, fast            +0.080 ns          +0.087 ns
Hold, shift, fast           +0.029 ns          +0.090 ns
scan_out after reset        unknown            0
Empty sites under halos     55,184             55,184
Hold cells, macro inputs    352                245
==========================  =================  =================

The scan shift simulation, the reset X check on the layout netlist, the floorplan check, and
the outline, spare-cell and TopMetal2 measurements pass on L9; the decap and fill check
still fails on the halo rows. The whole sign-off on L9 failed ``electrical`` again
(``port_buffers``: seven ``scan_out`` ports meet logic), because a later repair took the new
buffers out as redundant and left each AND gate at its port.

Run L10
-------

The ``scan_out`` buffers are now marked do-not-touch, and the final netlist keeps them. The
density deck then found one window of 800 um with Metal3 and its fill under the 25% local
minimum (``M3Fil.h``), since routing had moved. Metal3 fill tiles now keep 0.5 um to drawn
metal, as Metal2's already did, and the deck finds no marker. ``make layout`` took about 10
minutes and the fill and density steps 7. Routed DEF ``495fb99323b4c0be``, filled GDS
``e588d6333a69ec44``.

================================  ==============  ==============  ==============  ==============
Mode                              Setup, slow     Hold, slow      Setup, fast     Hold, fast
================================  ==============  ==============  ==============  ==============
func and bist (our reports)       +0.864          +0.263          +1.702          +0.083
shift and capture (our reports)   +11.165         +0.284          +15.608         +0.078
================================  ==============  ==============  ==============  ==============

Hold cells at the macro inputs: 161, of 311 hold cells in all. The scan shift simulation,
the reset X check on the layout netlist and every layout measurement but decap and fill pass
on L10.

After L10, CI's placement check at global placement found the new gates' and buffers'
supply pins unconnected, since the flow joined them to the grid only at later stages. The
stitch script now runs ``global_connect`` itself. L10 was made before that line; its final
database has every supply pin connected, as the sign-off's grid check shows.

Run L11
-------

L11 fills the rows under the macro halos without breaking NW.b1. The SRAMs draw NWell up to
their outline (0.225 um past it at one end), and a standard cell's NWell reaches 0.24 um past
its sides and 0.39 um past its row edge. L8's markers all lay in the FS rows whose lower edge
is 2.18 um above a macro: their NWell stood 1.79 um from the macro's, 10 nm short of the rule.
A new step after the macros are placed (``flow/macro_rows.tcl``) cuts each row where a cell's
NWell would stand under 1.82 um from a macro's NWell without joining it. On this floorplan
that cuts 4,984 sites from the two FS rows above LB1, LB5, LB3 and LB7; the rows beside the
macros already start 2.08 um from them. The decap step then lifts the halo blockages, so
decap and fill cover those rows too.

``make layout`` took 8 min 45 s from the frozen netlist (``6fe08663e8a3cc99``). Routed DEF
``c459ea4323bb64d6``, filled GDS ``a2f51b82e1360030``.

==========================  =================  =================
Item                        L10                L11
==========================  =================  =================
Setup, func, slow           +0.864 ns          +0.865 ns
Hold, func, fast            +0.083 ns          +0.087 ns
Hold, shift, fast           +0.078 ns          +0.081 ns
Empty sites                 55,184             0
Decap share of free area    83.7%              91.9%
Hold cells, macro inputs    161                169
==========================  =================  =================

The whole sign-off on L11 (``build/so_L11``) found no NWell marker (the deck's wells group is
empty) and passed every layout check.

Run L12
-------

The hand-off run H1 (``runs/handoff.rst``) found that no chip wire could reach the VSS taps:
they lay on the inner TopMetal2 ring, behind the VDD ring. Each tap is now a 10 um TopMetal2
wire from the die edge across its own ring. Each VSS tap passes through a 16 um opening in
the VDD ring, which the tap script places clear of the VDD ring's vias to the TopMetal1
straps, as near its fifth of the core width as those allow. Each VDD tap stands 20 um west
of its VSS tap. The sign-off's power sources moved with the taps.

``make layout`` took 9 min 7 s. Routed DEF ``c4fefd10819a800a``, filled GDS
``fb6f7eb85ed065d1``. Timing moved by under 10 ps from L11, and every layout measurement
passes (decap 91.86% of the free area, spares 3.76% with the farthest cell 97.3 um away).

Not done or not checked
-----------------------

- The kit's DRC deck ran without its extra rules. Its off-grid table keeps 9,728 markers
  on the SRAM macros' own Metal1 pins, which the layout cannot change.
- The kit's LVS deck and the stricter antenna deck were not run on the GDS.
- The layout runs compute no static IR drop; the sign-off passes do.
- Macro clock arrivals and the hold cells at the macro inputs were read on the tree step
  and the final database, not by the sign-off.
- The repairs at global routing and after it read ``func`` only, apart from the test-mode
  hold step. The test-mode hold buffers were placed without a look at ``func`` setup.
- Our reports extract both corners with one set of rules, and read 70 to 160 ps more
  setup slack than the sign-off.
- The twin clock gates, the macro clock buffers and the rebuilt reset trees change the
  netlist's structure. The layout runs check no equivalence; the sign-off passes prove
  the final netlist equal to the RTL.
- Metal fill is in the GDS alone. Its coupling to the signal wires is not in the timing.

Run L12s
--------

L12's outline and netlist with the Metal5 straps taken off the logic (``flow/pdn.tcl``), to
see what the straps did apart from the outline. The straps joined TopMetal1 alone: the rails
run across as they do, and reach TopMetal1 through their own via stacks. In the drop analysis
of sign-off pass 4 on L12 (``scripts/strap_current.py`` on ``ir/NET.current.csv`` of
``build/so_L12``) they carried only the current that runs between TopMetal1 straps::

    build/so_L12/ir/VDD.current.csv: Metal5 over the macros: 2193 segments, sum 27.2697 mA, largest 0.1761 mA
    build/so_L12/ir/VDD.current.csv: Metal5 over the logic: 712 segments, sum 4.9758 mA, largest 0.0701 mA
    build/so_L12/ir/VSS.current.csv: Metal5 over the logic: 720 segments, sum 3.6689 mA, largest 0.0185 mA
    build/so_L12/ir/VDD.current.csv: TopMetal1 over the logic: 4181 segments, sum 1435.3110 mA, largest 1.6530 mA

L12s's drop comes from the sign-off's ``power`` and ``ir`` checks alone (``build/so_L12s``,
with L12's supply points), L12's from pass 4 and L13's from its whole sign-off
(``build/so_L13``). The Metal5 figures are the final congestion report of global
routing, where the capacity is what the flow's reserve leaves.

=====================================  ===========  ===========  ===========
Figure                                 L12          L12s         L13
=====================================  ===========  ===========  ===========
Metal5 capacity (tracks)               701,874      750,892      749,651
Metal5 usage                           23.17%       24.01%       22.99%
Metal5 congested edges                 1,293        1,212        846
Edges over the adjusted capacity       2,590        2,245        1,905
Static drop at the workload, VDD       0.227%       0.237%       0.217%
Static drop at the workload, VSS       0.172%       0.174%       0.174%
Workload power                         52.4 mW      52.7 mW      52.4 mW
=====================================  ===========  ===========  ===========

Taking the straps off gave Metal5 7% more capacity and cut the edges over the adjusted
capacity by 13%, for 0.010 points more drop on VDD. Setup and hold moved within the spread of
a new placement (the flow's own figures above). ``make layout`` took 8 min 41 s.

Run L13
-------

The die is now the 1.6:1 rectangle (``doc/plan.rst``): 2,201.28 x 1,375.92 um with a core of
2,140.80 x 1,315.44 um, 53.14% at the floorplan, against 2,185.92 x 1,387.26 um and 1.576:1
before. The core is 15.36 um wider and 11.34 um lower, so the east stacks move east and the
north pairs move down, and the band between the line-buffer and north stacks is 334.8 um
high. The Metal5 straps stay off the logic, and ``mbist_en`` is timed in func.

``make layout`` took 8 min 46 s. Routed DEF ``55186d49b6a24192``, filled GDS
``bac9d9bd19a0a24b``. The router left no violation, and the density deck no marker. Every
layout measurement passes (``build/own_L13.log``): decap 91.91% of the free area with no empty
site, spares 3.83% with the farthest cell 98.2 um from a group, TopMetal2 lines 5.000 um
apart, and each sign-off supply point on its own tap. Hold cells at the macro inputs fell
from 169 to 54, and hold cells in all from 499 to 328.

The whole sign-off on L13 in the project tree (``build/so_L13``, 23 min) passed every
timing, electrical, physical and functional check. It failed the ``goals`` check on the
pending die-aspect row, which no longer fails and was then removed, and ``record`` on figures
that the outline moves (wire length 3.30 against 3.46 m, exceptions 21 against 20 with the
``mbist_en`` bound). Sign-off pass 5 records them (``runs/signoff_pass5.rst``).
