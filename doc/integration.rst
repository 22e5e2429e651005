Gavelo-BIN integration notes
============================

Gavelo-BIN is one hard block, ``gavelo_bin``, on the logic die of the stacked sensor. Its pixel input faces the hybrid-bond field on the south edge and its 96-bit stream leaves toward the CSI-2 packetizer on the north edge. The chip sees a macro of 2,185.92 x 1,387.26 um with its own power grid, clock trees, scan chains and memory BIST. The ports and registers are specified in ``interface.rst``, and the floorplan and clocking in ``plan.rst``.

The views below come from layout L12 (``runs/layout.rst``) and sign-off pass 4 on it, P4 (``runs/signoff_pass4.rst``), the first ``make signoff`` from a clean checkout. Its hand-off step is run H2 (``runs/handoff.rst``), and figures marked H1 come from the same step on layout L10. The block is not signed off, and what is open is listed at the end.

Views
-----

``make handoff`` writes the views into ``build/handoff/``. It reads the final database, the final netlist and GDS, and the sign-off run's folder, and runs neither the layout nor the sign-off again. It fails when an input is missing, when a step fails, or when the sign-off run read another routed DEF or GDS than the one that is handed off. It ends with ``scripts/check_views.py``, which holds the LEF pins to the netlist's ports and supplies, and the fast view's clock-to-output to well under the slow view's.

===============================  =================================================================
File                             Contents
===============================  =================================================================
``gavelo_bin.gds``               layout with metal and active fill, top cell ``gavelo_bin``
``gavelo_bin.lef``               abstract: size, pins with antenna areas, obstructions
``gavelo_bin_slow.lib``          timing model, func mode, 1.08 V and 125 C
``gavelo_bin_fast.lib``          timing model, func mode, 1.32 V and -40 C (SRAMs at -55 C)
``gavelo_bin.v``                 final netlist, without supply ports
``gavelo_bin_slow.spef``,        sign-off extraction at the slow and fast corners
``gavelo_bin_fast.spef``
``gavelo_bin_func.sdc``,         constraints of each mode as the sign-off timed the block
``gavelo_bin_shift.sdc``,
``gavelo_bin_bist.sdc``,
``gavelo_bin_capture.sdc``
``gavelo_bin_spares.txt``        spare-cell map, one line a cell
``gavelo_bin_spare_groups.txt``  spare groups with their centres
``gavelo_bin_ir_drop.txt``       static drop per rail
``gavelo_bin_manifest.txt``      sha256 and source of each file
===============================  =================================================================

Each timing model was written in a session with only its own corner's Liberty and SPEF loaded, because a session with several corners gives the fast view the slow clock-to-output. The models carry no input driving cell, so the chip's own drivers take its place. They cover func mode only. The test modes and bist are timed with the netlist, the SPEF and the mode's SDC.

Outline and pins
----------------

The macro's origin is its lower left corner, and the GDS top cell has the same outline. The core is 2,125.44 x 1,326.78 um, with 30.24 um between the core and the die edge for the power ring. Every layer from Metal1 to TopMetal2 is obstructed over the whole die, so no chip wire crosses the block. Signal pins are 0.2 x 0.72 um shapes at the die edge, with these centres on L12:

=====  ====================================================  ======  ========================
Edge   Ports                                                 Layer   Span (um)
=====  ====================================================  ======  ========================
South  ``pix_clk``, ``pix_rst_n``, ``px_*``                  Metal2  x = 947.04 to 1,299.36
North  ``m_axis_*``                                          Metal2  x = 1,240.80 to 1,486.56
West   ``apb_*``, ``irq``, ``test_mode``, ``scan_*``,        Metal3  y = 730.38 to 994.98
       ``mbist_*``
=====  ====================================================  ======  ========================

``pix_clk`` is at x = 1,129.44 um on the south edge and ``apb_clk`` at y = 993.30 um on the west edge. The LEF gives every signal pin its antenna areas, which the chip's antenna repair must read.

Supplies
--------

VDD and VSS each have ten taps, and these are the block's only supply pins. Each tap is a 10 um wide TopMetal2 wire from the die edge across its rail's ring side. VDD's ring is the outer one, so each VSS tap passes through a 16 um opening in the VDD ring, and each VDD tap stands 20 um west of its VSS tap. The tap centres are the same on the north and the south edge:

=====  ==========  ============================================  ===================
Rail   Ring        Tap centres, x (um)                           Pin spans, y (um)
=====  ==========  ============================================  ===================
VDD    outer       230.24, 650.24, 1,072.96, 1,498.05, 1,923.14  0 to 13.24 and
                                                                 1,374.02 to 1,387.26
VSS    inner       250.24, 670.24, 1,092.96, 1,518.05, 1,943.14  0 to 26.24 and
                                                                 1,361.02 to 1,387.26
=====  ==========  ============================================  ===================

The chip grid must feed every one of the twenty taps, because the sign-off's static drop analysis took each of them as an ideal source, at the centre of the tap on its ring. The block's drop at the sustained workload is 0.227% on VDD and 0.172% on VSS, so 0.284% and 0.215% at 1.25 times that power (whole sign-off on layout L12, ``runs/layout.rst``). These figures are estimates, since the grid analysis sees each SRAM as its abstract and draws its current at the macro's supply pins. The requirement of 2% per rail at 1.25 times the workload power is shared between the levels, because their drops add, and it leaves the chip's grid up to the taps about 1.7% on each rail.

The ring sides are 8 um wide, so TM2.bR applies to chip lines beside them. A chip TopMetal2 line wider than 5 um that runs along the north or south edge must stay outside the die, where it keeps 5.24 um from the ring.

Clocks
------

``pix_clk`` runs at 7.1429 ns (140 MHz) in func and bist and at 40 ns in shift and capture. ``apb_clk`` runs at 20 ns, asynchronous to ``pix_clk``, in func and bist, and is held low in the test modes, where the register domain runs on ``pix_clk`` through the clock mux. Insertion delay is the mean arrival at the registers in func mode, as P4 measured it:

===========  ==================  ==================  ==================
Clock        Mean, slow (ns)     Mean, typical       Mean, fast
===========  ==================  ==================  ==================
``pix_clk``  2.761               1.720               1.127
``apb_clk``  0.782               0.489               0.326
===========  ==================  ==================  ==================

The SRAM clock pins lead the mean register by 1.25 to 1.34 ns at the slow corner and 0.47 to 0.53 ns at the fast corner (P4, ``make measure-clock``). They are the earliest sinks of ``pix_clk``, so the models' shortest clock tree arc lies far below the mean.

The port budgets count from the block's mean register arrival, not from its clock pin. A chip register that launches into the block, or captures from it, must therefore be clocked about one insertion delay after the block's ``pix_clk`` pin, and the chip's tree must allow for the latency that the views give. The mode SDCs name a register clock pin near the mean as ``-reference_pin`` of every port delay.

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

=======  =========  =======  ========  =========  ===========  ==========================
Mode     test_mode  scan_en  mbist_en  pix_clk    apb_clk      Constraints
=======  =========  =======  ========  =========  ===========  ==========================
func     0          0        0         7.1429 ns  20 ns        ``gavelo_bin_func.sdc``
bist     0          0        1         7.1429 ns  20 ns        ``gavelo_bin_bist.sdc``
shift    1          1        0         40 ns      held low     ``gavelo_bin_shift.sdc``
capture  1          0        0         40 ns      held low     ``gavelo_bin_capture.sdc``
=======  =========  =======  ========  =========  ===========  ==========================

The SDCs were written by the timer from ``constraints/`` and read back on ``gavelo_bin.v`` with no warning (H1). Their comments are lost in the writing, so the reasons of the exceptions are given here and in ``constraints/crossings.sdc``. func and bist carry six exceptions, and the test modes none:

- Paths between ``pix_clk`` and ``apb_clk`` are bounded to 7.1429 ns in each direction, with clock latency ignored, and have no hold check. Configuration crosses as a held snapshot behind a synchronized request, and status as synchronized levels and a Gray count.
- ``pix_rst_n`` and ``apb_rst_n`` are bounded to 7.1429 ns and have no removal check, because they are asserted asynchronously and released through two-flop synchronizers.

Scan test
---------

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, five of 713 flops and three of 712 (P4). They shift at 25 MHz with ``test_mode`` and ``scan_en`` high, and capture with ``scan_en`` low at the same clock. ``apb_clk`` must be held low in both test modes. The reset synchronizers pass their pins straight through in test mode, so the tester drives both resets as data, timed at 50% of the period. Each ``scan_out`` is gated by ``test_mode`` and stays 0 in functional use. The SRAMs and the spare flops are not in the chains.

Memory BIST
-----------

Raising ``mbist_en`` starts March C- on all twelve SRAMs at ``pix_clk``, in the bist mode's constraints. The pin is synchronized, so it can change at any time, and it must stay high until ``mbist_done`` rises. ``mbist_fail`` is valid while ``mbist_done`` is high, and register BIST_FAIL_MAP names the failing macros. ``px_ready`` falls for the test and the frame in progress is aborted, although a beat already presented on the stream still waits to be accepted. Lowering ``mbist_en`` returns the block to functional use, and input resumes at the next ``px_sof``.

Resets
------

``pix_rst_n`` (south edge) and ``apb_rst_n`` (west edge) are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain. Each must be held low for at least 4 cycles of its own clock with both clocks running. Either reset alone leaves the other domain working. After ``pix_rst_n`` the block loads its configuration again before ``px_ready`` rises.

Spare cells
-----------

84 spare groups are spread over the standard-cell area. Each holds two scan flops (``sg13g2_sdfrbpq_1``) on ``pix_clk``, one clock gate (``sg13g2_slgcp_1``), eight gates (nand2, nor2, inv, buf, mux2, a21oi, xor2 and and2) and five tie cells. Every input other than a clock pin is tied. They take 3.76% of the cell area, and no cell is farther than 97.3 um from a group (P4). ``gavelo_bin_spares.txt`` gives each of the 1,344 cells its group, the group's centre, instance name, master and place in um, and ``gavelo_bin_spare_groups.txt`` each group's centre. Metal-only changes that use them are made on the block's own database. New views are then written with ``make handoff`` once the sign-off has been run on the changed layout.

Open items
----------

- P4 gives SIGNOFF OPEN, with a mutant score of 25 of 30 against a bar of 26 (``signoff/pending``).
- The kit's DRC deck, run alone, reports 9,728 off-grid Metal1 pin shapes inside the SRAM layouts. DRC and LVS at sign-off treat the SRAMs as black boxes.
- The timing models were not compared with flat timing of the block, and no chip-level placement or route has read the abstract. There is no typical-corner model, and the sign-off does not judge the models against the layout.
