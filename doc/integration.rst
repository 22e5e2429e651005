Gavelo-BIN integration notes
============================

Gavelo-BIN is one hard block, ``gavelo_bin``, on the logic die of the stacked sensor. Its pixel input faces the hybrid-bond field on the south edge and its 96-bit stream leaves toward the CSI-2 packetizer on the north edge. The chip sees a macro of 2,201.28 x 1,375.92 um with its own power grid, clock trees, scan chains and memory BIST. The ports and registers are specified in ``interface.rst``, and the floorplan and clocking in ``plan.rst``.

Five releases are handed off. Release 1.0 is layout L13 (``runs/layout.rst``). Release 1.1 is the metal-only change E1 on L13 (``runs/eco1.rst``), which changes the reset values of ID and CTRL and nothing else at the ports. Release 2.0 is the 160 MHz grade, a new base-layer build of 1.1's function that takes 1.0's place in the chip (``runs/grade_160mhz.rst``). Release 2.1 is its low-power build (``runs/lowpower_21.rst``), and release 2.2 is release 2.1 with its memory BIST results mended (``runs/release_22.rst``). Sign-off pass 10 (``runs/signoff_pass10.rst``), one ``make signoff`` from a clean checkout of commit ``7a261b1``, built releases 1.0 to 2.1, signed each off and wrote each release's views. Release 2.2 was signed off in the working tree (runs M3 and M4) and again from a clean checkout in pass 11 (``runs/signoff_pass11.rst``), which wrote its views with the same sums. What was not checked is listed at the end.

Release 1.1
-----------

For the chip, 1.1 differs from 1.0 in two register values:

========  ==============  ==============  ===================================================
Register  1.0             1.1             Effect
========  ==============  ==============  ===================================================
ID        ``0x47420001``  ``0x47420002``  software tells the revisions apart by this read
CTRL      ``0x00000007``  ``0x00000001``  reset value; after reset only the full-resolution
                                          plane is sent until firmware commits another CTRL
========  ==============  ==============  ===================================================

The reset value of CTRL is also the configuration that the pixel side loads after a pixel reset when nothing was committed since the last register reset. A block that leaves reset and sees frames before firmware has written CTRL therefore sends the full-resolution plane alone, at most 4 pixels a cycle, which suits a CSI-2 link brought up at that plane's rate. A COMMIT of CTRL = 0x7 brings the binned planes back from the next frame on. Ports, pins, outline, supply taps, clocks, modes, scan chains and timing budgets are those of 1.0.

The views of 1.1 have the names of 1.0's and are written by ``make handoff-eco`` into ``build/handoff_eco1/``. The GDS, netlist, SPEF, models and spare map differ from 1.0's. The abstract is the same file as 1.0's, since no pin, obstruction or outline moved. The worst slack of every mode and corner is that of 1.0 to the picosecond (P6), so a chip timed with 1.0's models keeps its margins, but it should read 1.1's.

Release 2.0
-----------

Release 2.0 is the 160 MHz grade, layout L3 of ``runs/grade_160mhz.rst``. It is a new build of release 1.1's function on release 1.0's floorplan with ``pix_clk`` at 6.25 ns, and it takes release 1.0's place in the chip. Its abstract equals 1.0's in size, pin names, layers and rectangles, and its supply taps are 1.0's (``make compare-abstract``, which reads both releases' LEF and floorplan tap lists). Only antenna areas and obstructions differ, since the wiring inside is new. The register values are those of 1.1.

What changes for the chip is the clock:

==============================  ==============  ==============
Figure                          Release 1.0     Release 2.0
==============================  ==============  ==============
``pix_clk``, func and bist      7.1429 ns       6.25 ns
Insertion delay, slow corner    2.50 ns         2.58 ns
Insertion delay, fast corner    1.04 ns         1.07 ns
Skew, slow and fast corners     0.29, 0.11 ns   0.38, 0.14 ns
==============================  ==============  ==============

The insertion delay is the mean ``pix_clk`` arrival at the block's registers in func mode (``make measure-clock`` on the sign-off's extraction). The port budgets count from it, so the chip's registers on the block's ``pix_clk`` ports must be balanced to the grade's figure, 0.08 ns later at the slow corner than for release 1.0. The outside budgets are the same nanoseconds as at 140 MHz (``interface.rst``, "Speed grade 160 MHz"), which leaves the block 1.42 ns inside on the south ports at 6.25 ns.

The views have the names of 1.0's and are written by ``make handoff-grade`` into ``build/handoff_160mhz/``, with ``gavelo_bin_spare_clocks.txt`` beside the spare map. The mode SDCs carry the grade's period and budgets. The block's workload power rises from 52.4 to 60.6 mW, and its static drop at 1.25 times that power from 0.271% to 0.336% on VDD and from 0.217% to 0.252% on VSS (P8, estimates with the SRAMs as abstracts).

Release 2.1
-----------

Release 2.1 is the low-power build of the 160 MHz grade, layout L5 of ``runs/lowpower_21.rst``. It has release 1.1's function and release 2.0's period, ports, pins, abstract and supply taps (``make compare-abstract-lp`` holds its abstract and taps to release 1.0's, as for 2.0). Its idle register banks are behind 83 clock gates, which nothing at the ports or in the registers shows. It is a new base-layer build, so the chip balances its clock to release 2.1's own timing models.

What changes for the chip is the power and the clock:

===================================  ==============  ==============
Figure                               Release 2.0     Release 2.1
===================================  ==============  ==============
Power, sustained workload, typical   60.56 mW        35.75 mW
Static drop at 1.25 times, VDD       0.336%          0.205%
Static drop at 1.25 times, VSS       0.252%          0.151%
Insertion delay, slow corner         2.58 ns         2.30 ns
Insertion delay, fast corner         1.07 ns         0.95 ns
Skew, slow and fast corners          0.38, 0.14 ns   0.21, 0.13 ns
===================================  ==============  ==============

The insertion delay is 0.28 ns shorter at the slow corner and 0.12 ns shorter at the fast corner than release 2.0's, because release 2.1's tree spaces its buffers 300 um apart (``doc/plan.rst``). The chip must therefore clock its registers on the block's ``pix_clk`` ports that much earlier than for release 2.0, by the figures that the timing models carry. Every port path keeps at least 0.05 ns of setup and hold at sign-off in every mode and corner (``make lp-port-paths``), so a balance that errs by that much still meets timing.

The views have the names of 1.0's and are written by ``make handoff-lp`` into ``build/handoff_160mhz_lp/``. The spare clock map has a column that says how each spare flop is brought into use: the 170 on ``pix_clk`` have their clock pins tied low, so a metal-only change moves the pin to the nearest leaf net of the tree before it connects D and Q, and the 30 on the register clock are clocked and need only D and Q. The leaf net must be on the branch of the registers that the new flop works with (below the same clock gate, or below none), with fewer than eight loads. Trial T1 on release 2.1's routed database (``runs/lowpower_21.rst``, ``flow/eco_tied_flop.tcl``) brought two tied flops into use that way, as copies of an ungated and a gated register: the change routed clean, each flop landed on its register's own leaf net and arrived with it, and the extra load on one data net cost the slow corner's worst setup 25 ps by the layout tool's extraction. The trial was not signed off and is not part of the release.

Release 2.2
-----------

Release 2.2 is release 2.1 with its memory BIST results cleared at an exit before ``mbist_done`` (layout M1 of ``runs/release_22.rst``), and is the release to build into the chip. Its ports, registers, ID, periods, port budgets, pins, abstract and supply taps are release 2.1's, and ``make compare-abstract-r22`` holds its abstract and taps to release 1.0's. Flat synthesis mapped the netlist afresh for the one-term change, so the layout is new, and the chip balances its clock to release 2.2's own timing models.

===================================  ==============  ==============
Figure                               Release 2.1     Release 2.2
===================================  ==============  ==============
Power, sustained workload, typical   35.75 mW        35.39 mW
Static drop at 1.25 times, VDD       0.205%          0.216%
Static drop at 1.25 times, VSS       0.151%          0.146%
Insertion delay, slow corner         2.30 ns         2.09 ns
Insertion delay, fast corner         0.95 ns         0.87 ns
Skew, slow and fast corners          0.21, 0.13 ns   0.27, 0.15 ns
===================================  ==============  ==============

The insertion delay is 0.21 ns shorter at the slow corner than release 2.1's, so the chip's registers on the block's ``pix_clk`` ports move earlier by that much, by the figures that release 2.2's timing models carry. Every port path keeps at least 0.05 ns of setup and hold at sign-off in every mode and corner (``make r22-port-paths``). The views have the names of 1.0's and are written by ``make handoff-r22`` into ``build/handoff_160mhz_lp_22/``, with the spare clock map of release 2.1's kind. A metal-only change on release 2.2 takes its spare flops as release 2.1's notes above describe.

Views
-----

``make handoff`` writes the views into ``build/handoff/``. It reads the final database, the final netlist and GDS, and the sign-off run's folder, and runs neither the layout nor the sign-off again. It fails when an input is missing, when a step fails, or when the sign-off run read another routed DEF or GDS than the one that is handed off. Three checks close it:

- ``scripts/check_views.py`` holds the LEF pins to the netlist's ports and supplies, the fast models' clock-to-output well under the slow ones', the shift models' scan arcs, and the two SPEF copies to different contents.
- ``make compare-models`` holds every arc of every model to flat timing of the same paths on the final database with the sign-off's extraction, within 20 ps.
- ``make host-read`` reads the abstract and each model into a host die, as described under "Chip-level read".

=================================  =================================================================
File                               Contents
=================================  =================================================================
``gavelo_bin.gds``                 layout with metal and active fill, top cell ``gavelo_bin``
``gavelo_bin.lef``                 abstract: size, pins with antenna areas, obstructions
``gavelo_bin_func_slow.lib``       timing model, func mode, 1.08 V and 125 C
``gavelo_bin_func_fast.lib``       timing model, func mode, 1.32 V and -40 C (SRAMs at -55 C)
``gavelo_bin_shift_slow.lib``,     timing models of the test modes (shift, and capture), slow and
``gavelo_bin_shift_fast.lib``      fast corners
``gavelo_bin.v``                   final netlist, without supply ports
``gavelo_bin_slow.spef``,          sign-off extraction at the slow and fast corners
``gavelo_bin_fast.spef``
``gavelo_bin_func.sdc``,           constraints of each mode as the sign-off timed the block
``gavelo_bin_shift.sdc``,
``gavelo_bin_bist.sdc``,
``gavelo_bin_capture.sdc``
``gavelo_bin_spares.txt``          spare-cell map, one line a cell
``gavelo_bin_spare_groups.txt``    spare groups with their centres
``gavelo_bin_ir_drop.txt``         static drop per rail
``gavelo_bin_manifest.txt``        sha256 and source of each file, the SPEFs summed without
                                   their ``*DATE`` line
=================================  =================================================================

Timing models
-------------

=============================  ============  ==================================================
Model                          Constraints   Stands for
=============================  ============  ==================================================
``gavelo_bin_func_*.lib``      func          functional use; also bist, whose arcs are the
                                             same apart from ``mbist_en``, held at 1
``gavelo_bin_shift_*.lib``     shift         scan shift and scan capture; ``apb_*`` timed
                                             against ``pix_clk``, scan ports with arcs
=============================  ============  ==================================================

Each model was written in a session with only its own corner's Liberty, SPEF and mode loaded, because a session with several corners gives the fast view the slow clock-to-output. The capture mode gave the same arcs as shift on L12 to 0.2 ps, since the scan flops' data and scan inputs are checked whatever ``scan_en`` holds and both test modes clock everything on ``pix_clk`` at 40 ns. ``make compare-models`` holds the shift models to capture's flat timing as well. No model gives ``test_mode``, ``scan_en`` or ``mbist_en`` an arc.

The models carry no input driving cell, so the chip's own drivers take its place. They contain the block's own derates (0.95 early and 1.05 late, ``constraints/clocks.sdc``), so the chip must not derate the block's arcs again. The model writer left those derates out of its delay arcs and the reconvergence credit out of its pulse widths, and ``flow/model_fixes.tcl`` corrects both in the session that writes the model. The same step takes out the arcs that the writer gives ``pix_rst_n``, ``apb_rst_n`` and ``mbist_en`` in func. Their only bound is a maximum delay of one ``pix_clk`` period that ignores clock latency, which no arc can hold. The chip must bound these three ports itself (see "Modes and constraints").

On L13 every model arc lies within 11.7 ps of flat timing at the slow corner and 6.3 ps at the fast corner (runs H3 and H4), and on E1 within 11.2 ps and 6.0 ps (H5). The largest differences are setup arcs of the APB address bits, where the model is pessimistic. The comparison is made at zero input transition and the constraints' 10 fF load only.

Outline and pins
----------------

The macro's origin is its lower left corner, and the GDS top cell has the same outline. The core is 2,140.80 x 1,315.44 um, with 30.24 um between the core and the die edge for the power ring. Every layer from Metal1 to TopMetal2 is obstructed over the whole die, so no chip wire crosses the block, and the chip must keep its own cells and wires outside the outline. Signal pins are 0.2 x 0.72 um shapes at the die edge, with these centres on L13:

=====  ====================================================  ======  ========================
Edge   Ports                                                 Layer   Span (um)
=====  ====================================================  ======  ========================
South  ``pix_clk``, ``pix_rst_n``, ``px_*``                  Metal2  x = 958.56 to 1,298.40
North  ``m_axis_*``                                          Metal2  x = 1,251.36 to 1,494.24
West   ``apb_*``, ``irq``, ``test_mode``, ``scan_*``,        Metal3  y = 730.38 to 984.06
       ``mbist_*``
=====  ====================================================  ======  ========================

``pix_clk`` is at x = 1,136.16 um on the south edge and ``apb_clk`` at y = 983.22 um on the west edge. The LEF gives every signal pin its antenna areas, which the chip's antenna repair must read. In the host read of L12's views a Metal3 chip wire at ``apb_pwdata[29]`` broke the antenna ratio, because the block's own wire already counts most of it. On L13 the host's repair cleared every such net by routing it on other layers, but a chip that cannot do so must put a diode at the pin.

Supplies
--------

VDD and VSS each have ten taps, and these are the block's only supply pins. Each tap is a 10 um wide TopMetal2 wire from the die edge across its rail's ring side. VDD's ring is the outer one, so each VSS tap passes through a 16 um opening in the VDD ring, and each VDD tap stands 20 um west of its VSS tap. The tap centres are the same on the north and the south edge:

=====  ==========  ============================================  ===================
Rail   Ring        Tap centres, x (um)                           Pin spans, y (um)
=====  ==========  ============================================  ===================
VDD    outer       230.24, 652.48, 1,080.64, 1,508.80, 1,936.96  0 to 13.24 and
                                                                 1,362.68 to 1,375.92
VSS    inner       250.24, 672.48, 1,100.64, 1,528.80, 1,956.96  0 to 26.24 and
                                                                 1,349.68 to 1,375.92
=====  ==========  ============================================  ===================

The chip grid must feed every one of the twenty taps with a TopMetal2 strap of its own net that lands on the tap at the die edge, because the sign-off's static drop analysis took each tap as an ideal source, at the tap's centre on its ring. The host read lands such straps on all twenty. The block's drop at the sustained workload (52.4 mW) is 0.216% on VDD and 0.173% on VSS, so 0.271% and 0.217% at 1.25 times that power (P5 and P6, both releases, ``gavelo_bin_ir_drop.txt``). These figures are estimates, since the grid analysis sees each SRAM as its abstract and draws its current at the macro's supply pins. The requirement of 2% per rail at 1.25 times the workload power is shared between the levels, because their drops add, and it leaves the chip's grid up to the taps about 1.7% on each rail.

The ring sides are 8 um wide, so TM2.bR applies to chip lines beside them. A chip TopMetal2 line wider than 5 um that runs along the north or south edge must stay outside the die, where it keeps 5.24 um from the ring.

Clocks
------

``pix_clk`` runs at 7.1429 ns (140 MHz) in func and bist and at 40 ns in shift and capture. ``apb_clk`` runs at 20 ns, asynchronous to ``pix_clk``, in func and bist, and is held low in the test modes, where the register domain runs on ``pix_clk`` through the clock mux. The insertion delay that the chip's tree must balance is the mean arrival at the block's registers in func mode (P5, and P6 for both releases):

===========  ===============  ==================  ===============
Clock        Slow (ns)        Typical (ns)        Fast (ns)
===========  ===============  ==================  ===============
``pix_clk``  2.498            1.556               1.041
``apb_clk``  0.754            0.469               0.309
===========  ===============  ==================  ===============

``pix_clk`` reaches its 5,558 registers between 2.361 and 2.648 ns at the slow corner and between 0.980 and 1.091 ns at the fast corner. The SRAM clock pins lead the mean register by 1.18 to 1.25 ns at the slow corner and 0.47 to 0.51 ns at the fast corner (``make measure-clock``). They are the earliest sinks of ``pix_clk``, so the models' shortest clock tree arc lies far below the mean.

The port budgets count from the block's mean register arrival, not from its clock pin. A chip register that launches into the block, or captures from it, must therefore be clocked about one insertion delay after the block's ``pix_clk`` pin. The mode SDCs name a register clock pin near the mean as ``-reference_pin`` of every port delay.

============================  =====  ==================  ==================
Ports                         Edge   func and bist       shift and capture
============================  =====  ==================  ==================
Pixel input and ``px_ready``  South  65% of ``pix_clk``  50% of ``pix_clk``
Stream                        North  45% of ``pix_clk``  50% of ``pix_clk``
APB                           West   50% of ``apb_clk``  50% of ``pix_clk``
Test and BIST status          West   50% of ``pix_clk``  50% of ``pix_clk``
============================  =====  ==================  ==================

The share is the time outside the block, at the maximum delay. Every minimum delay is 0. The mode SDCs drive every input with ``sg13g2_buf_4`` and load every output with 10 fF, as the block was signed off.

Modes and constraints
---------------------

=======  =========  =======  ==========  =========  ===========  ==========================
Mode     test_mode  scan_en  mbist_en    pix_clk    apb_clk      Constraints
=======  =========  =======  ==========  =========  ===========  ==========================
func     0          0        free        7.1429 ns  20 ns        ``gavelo_bin_func.sdc``
bist     0          0        1           7.1429 ns  20 ns        ``gavelo_bin_bist.sdc``
shift    1          1        0           40 ns      held low     ``gavelo_bin_shift.sdc``
capture  1          0        0           40 ns      held low     ``gavelo_bin_capture.sdc``
=======  =========  =======  ==========  =========  ===========  ==========================

The SDCs were written by the timer from ``constraints/`` and read back on ``gavelo_bin.v`` with no warning (H3, H4 and H5). Their comments are lost in the writing, so the reasons of the exceptions are given here and in ``constraints/crossings.sdc``. func and bist carry six exception commands, and the test modes none:

- Paths between ``pix_clk`` and ``apb_clk`` are bounded to 7.1429 ns in each direction, with clock latency ignored, and have no hold check. Configuration crosses as a held snapshot behind a synchronized request, and status as synchronized levels and a Gray count.
- ``pix_rst_n`` and ``apb_rst_n`` are bounded to 7.1429 ns and have no removal check, because they are asserted asynchronously and released through two-flop synchronizers.
- In func, ``mbist_en`` is bounded the same way, because it changes while the block runs and enters through the BIST controller's two-flop synchronizer alone. In bist it is held at 1 and in the test modes at 0.

The chip must bound its own wires to these three ports, since the models carry no arc for them.

Chip-level read
---------------

``make host-read`` reads the abstract into a host die 80 um larger than the block on every side, with the block at (80.64, 80.64) um. It routes a wire from each of the 261 signal pins to the host's edge, lands TopMetal2 straps at the taps' x positions, and times ``px_valid`` into the block and ``m_axis_tvalid`` out of it through each func model, and ``scan_in[0]`` and ``scan_out[0]`` through each shift model. The host's registers are clocked at the block's latest register arrival, as the model's clock tree arc gives it. On L13 (H3, H4) and on E1 (H5) all 261 pins routed with no violation, all twenty taps met a strap of their own net, and every timed path met with the same slacks:

=====================  =====  ==========  ==========
Path                   Check  Slow (ns)   Fast (ns)
=====================  =====  ==========  ==========
``px_valid`` in        setup  +1.015      +1.772
``px_valid`` in        hold   +0.760      +0.271
``m_axis_tvalid`` out  setup  +2.582      +3.317
``m_axis_tvalid`` out  hold   +0.616      +0.168
``scan_in[0]`` in      setup  +17.644     +18.340
``scan_in[0]`` in      hold   +0.721      +0.257
``scan_out[0]`` out    setup  +17.707     +18.399
``scan_out[0]`` out    hold   +0.583      +0.168
=====================  =====  ==========  ==========

This is a check of the views, not a chip. The host has no rows, no DRC deck was run on it, and its slacks were not compared with flat timing.

Scan test
---------

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, five of 713 flops and three of 712 (P5, and P6 for both releases). They shift at 25 MHz with ``test_mode`` and ``scan_en`` high, and capture with ``scan_en`` low at the same clock. ``apb_clk`` must be held low in both test modes. The reset synchronizers pass their pins straight through in test mode, so the tester drives both resets as data, timed at 50% of the period. Each ``scan_out`` is gated by ``test_mode`` and stays 0 in functional use. The SRAMs and the spare flops are not in the chains.

Memory BIST
-----------

Raising ``mbist_en`` starts March C- on all twelve SRAMs at ``pix_clk``, in the bist mode's constraints. The pin is synchronized, so it can change at any time, and it must stay high until ``mbist_done`` rises. ``mbist_fail`` is valid while ``mbist_done`` is high, and register BIST_FAIL_MAP names the failing macros. ``px_ready`` falls for the test and every beat not yet presented is dropped, of earlier frames too, although a beat already presented on the stream still waits to be accepted. Lowering ``mbist_en`` returns the block to functional use, ``px_ready`` rises within 24 ``pix_clk`` cycles, and input resumes at the next ``px_sof``. An exit before ``mbist_done`` leaves ``mbist_done``, ``mbist_fail`` and BIST_FAIL_MAP at zero in release 2.2. In releases 1.0 to 2.1 an exit that the synchronizer takes in the last eight cycles before ``mbist_done`` would rise leaves ``mbist_fail`` and BIST_FAIL_MAP set until the next entry, so firmware of those releases must read them only while ``mbist_done`` is high.

Resets
------

``pix_rst_n`` (south edge) and ``apb_rst_n`` (west edge) are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain. Each must be held low for at least 4 cycles of its own clock with both clocks running. Either reset alone leaves the other domain working. After ``pix_rst_n`` the block loads its configuration again before ``px_ready`` rises.

Spare cells and metal-only changes
----------------------------------

85 spare groups are spread over the standard-cell area. Each holds two scan flops (``sg13g2_sdfrbpq_1``) on ``pix_clk``, one clock gate (``sg13g2_slgcp_1``), eight gates (nand2, nor2, inv, buf, mux2, a21oi, xor2 and and2) and tie cells. Every input other than a clock pin is tied. They take 3.83% of the cell area in 1.0, and no cell is farther than 98.2 um from a group (P5). In 1.1 eight of them are wired into the logic, and the free ones take 3.81% (P6). ``gavelo_bin_spares.txt`` gives each of the 1,360 cells its group, the group's centre, instance name, master and place in um, and ``gavelo_bin_spare_groups.txt`` each group's centre.

A metal-only change is made on the block's own final database, not in the chip. Release 1.1 shows the steps (``flow/eco.tcl``): pick the spare cells nearest the logic from the map, start an incremental global route, take the spare inputs off their tie nets and connect them, end the incremental route, route the touched nets in detail with antennas cured by metal bridges, draw the fill again and keep every base layer as it was. The sign-off is then run on the changed layout against the frozen one, and ``make handoff`` writes new views. 1.1 used six inverters and two XOR gates from seven groups, and 78 groups keep a full set (``gavelo_bin_spares.txt`` of 1.1 lists the rest).

In releases 1.0 and 1.1 every spare flop is clocked by ``pix_clk``, and every spare clock gate is tied off. A metal-only change can therefore add pixel-side state, any gate logic, a new decode or a new reset value, but not a register on ``apb_clk``: a new APB register, or any state of the register domain, needs a flop on the ``apb_clk`` tree, which only a change of the base layers can give. A pixel-side flop read over APB crosses the clocks, and would need the synchronizers that the existing status registers have.

Release 2.0 has the same 85 groups, and the 15 groups within 140 um of the register block, with at least the two nearest, hold two more scan flops each on the register clock, the net behind the clock mux that clocks the ``u_regs`` flops. ``gavelo_bin_spare_clocks.txt`` gives every spare flop's clock net: 30 flops in groups 20 to 22, 33, 34, 40 to 44 and 53 to 57 are on that net and free. They run on ``apb_clk`` in func and bist and on ``pix_clk`` in the test modes, as the register file does, so a metal-only change can add a register-bus register there. The change script of 1.1 (``flow/eco.tcl``) takes only inverters and XOR gates, so such a change also needs that script taught to take a flop.

What was not checked
--------------------

- The mutant score of P7 is 28 of 30 against a bar of 26 in both releases. It can read 27 of 30 on a busier machine, where the check's proof of mutant 18 runs out of its fixed CPU limit (``runs/mutants.rst``).
- The kit's DRC deck, run alone, reports 9,728 off-grid Metal1 pin shapes inside the SRAM layouts. DRC and LVS at sign-off treat the SRAMs as black boxes.
- There is no typical-corner model. The models were compared with flat timing at one input transition and one load per port.
- The SPEF copies come from one extraction with a capacitance scale of its own a corner (1.12 and 0.88), and the same wire resistance at both corners.
- Release 2.0's worst hold is +0.003 ns at the fast corner in the shift mode, from ``scan_in[6]`` to the head of chain 6, and +0.005 ns on that path in func (P8). It is positive and repeats exactly from build to build, but it leaves almost nothing for a chip driver that is faster than the sign-off's ``sg13g2_buf_4``.
- No chip has been placed and routed with the block. The host read routes only the block's pins and times four paths.
- The static drop is the block's own, with the SRAMs as abstracts. No dynamic drop and no electromigration check were run.
