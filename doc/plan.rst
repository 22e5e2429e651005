Gavelo-BIN design plan
======================

Gavelo-BIN is the pixel binning and multi-resolution output engine of a stacked machine-vision sensor's logic die. It sits between the hybrid-bond field that carries the pixel die's column readout and the CSI-2 packetizer. Four 12-bit Bayer pixels enter each cycle, and the full-resolution, 2x2-binned and 4x4-binned images leave on one 96-bit AXI4-Stream. It is one flat hard block, ``gavelo_bin``, in IHP SG13G2 at 140 MHz at the slow corner, with about 31,000 cells and twelve single-port SRAM macros.

What is seen at the ports and registers is specified in ``interface.rst``. This document gives the internal plan: units, memories, clocks, timing budgets, floorplan and power grid, with the sizes and margins derived from them. ``design_review.rst`` lists the faults found in the plan and what covers each.

Data flow
---------

Data moves from the south edge to the north edge. Every stage carries a valid bit and moves whenever the next stage can take its data, so row and frame tails drain during blanking. Back-pressure from ``m_axis_tready`` fills the full-resolution FIFO and the staging FIFO, and the packer's ``room`` signal lowers ``px_ready`` through one flop.

=====================  ===================================================================================
Unit                   Function
=====================  ===================================================================================
``gb_ingress``         96-bit input register loaded half by half, ``px_ready`` flop, column count against
                       WIDTH, marker errors with padding and discarding, frame-start token
``gb_linebuf``         four row slots of two 256x48 macros each (LB0 to LB7), two-cycle slots: read the
                       word column from all slots, then write the live row's word over the oldest row
``gb_window``          five rows by ten columns of pixels, edge taps
``gb_bin2``            2x2 jobs, two a cycle, round robin over ``NUM_LANES`` identical ``gb_lane``
``gb_lane``            four weighted taps, adder tree, rounding and saturation in two pipeline stages
``gb_acc4``            vertical partial sums of 2x2 pixels in ACC0 and ACC1 (256x64, one per row phase),
                       read-modify-write with forwarding, horizontal pair and rounding into 4x4 pixels
``gb_packer``          five-register full-resolution pass-through with a flop FIFO, staging FIFO of binned
                       beats in STG0 and STG1 with a row-descriptor FIFO, arbiter, output register slice
``gb_regs``            APB3 registers on ``apb_clk``, configuration snapshot and handshake, status crossings
``gb_mbist``           March C- controller for all twelve macros, entry and exit sequences
``gb_mbist_collar``    one beside each macro: pin registers, background expansion, compare
Wrappers               ``gb_sram_256x48``, ``gb_sram_256x64`` (macro and read capture register),
                       ``gb_clock_gate``, ``gb_clock_mux``, ``gb_sync``, ``gb_reset_sync``
=====================  ===================================================================================

Unit interfaces
~~~~~~~~~~~~~~~

The datapath pushes into the packer without back-pressure, so the packer reserves space ahead.

==================================  ===================================================================
Signal                              Meaning
==================================  ===================================================================
``fr_valid``, ``fr_data``,          a complete word of eight full-resolution pixels, one cycle per word,
``fr_sof``, ``fr_eol``              straight from the input register
``b2_valid``, ``b2_data``,          two 2x2 pixels of one row, in raster order
``b2_sof``, ``b2_eol``
``b4_valid``, ``b4_data``,          one 4x4 pixel, in raster order
``b4_sof``, ``b4_eol``
``pk_room``                         the packer can take every word and binned beat still in flight
``cfg``, ``cfg_loaded``             the configuration that the pixel side holds, sampled at each
                                    accepted ``px_sof`` and passed down with the frame's first data
``bist``, ``bist_active``,          BIST bus to the collars, abort and clear of the frame state
``bist_clear``
==================================  ===================================================================

Full-resolution latency
~~~~~~~~~~~~~~~~~~~~~~~

A full-resolution pixel passes exactly five registers from pin to pin. A pixel in the first half of a word is accepted at edge 0 into the low half of the input register, and the word is complete after edge 1. It then passes the beat register (edge 2), the transport register placed mid-die (edge 3), the alignment and arbitration register (edge 4) and the output register (edge 5). The flop FIFO beside the arbiter is bypassed while it is empty, so the chain holds five cycles with no back-pressure.

Rates
~~~~~

At WIDTH 2048, one block of four input rows takes 2,048 cycles and yields 8,192 full-resolution, 2,048 2x2 and 512 4x4 pixels, 5.25 pixels a cycle. The worst single row adds 0.5 full-resolution, 0.25 2x2 and 0.125 4x4 beats a cycle, 0.875 beats in all, below the one beat a cycle that the stream moves. Staging fills at 0.375 beats a cycle at most and the macro pair serves 0.5, since reads and writes alternate.

Memories
--------

=============  ===============================  =====  ================================
Instance       Macro                            Count  Use
=============  ===============================  =====  ================================
LB0 to LB7     RM_IHPSG13_1P_256x48_c2_bm_bist  8      row slot ``s`` in LB(2s) and LB(2s+1)
ACC0, ACC1     RM_IHPSG13_1P_256x64_c2_bm_bist  2      4x4 partial sums, one per row phase
STG0, STG1     RM_IHPSG13_1P_256x48_c2_bm_bist  2      staging FIFO of binned beats
=============  ===============================  =====  ================================

The 256x48 macro is 596.48 x 118.78 um and the 256x64 macro 784.48 x 118.78 um, so the twelve take 10 x 70,850 + 2 x 93,181 = 894,860 um2. Their signal pins all lie on the bottom edge on Metal2, and the supply pins run upright on Metal4. In RTL the macro instances are ``u_linebuf.g_lb[i].u_sram.u_macro``, ``u_acc4.g_acc[i].u_sram.u_macro`` and ``u_packer.g_stg[i].u_sram.u_macro``.

Clocks, resets and modes
------------------------

========  =========  =======  ========  ==========  ==========
Mode      test_mode  scan_en  mbist_en  pix_clk     apb_clk
========  =========  =======  ========  ==========  ==========
func      0          0        0         7.143 ns    20 ns
shift     1          1        0         40 ns       on pix_clk
capture   1          0        0         40 ns       on pix_clk
bist      0          0        1         7.143 ns    20 ns
========  =========  =======  ========  ==========  ==========

The capture mode times the scan capture cycle. There both domains run from ``pix_clk`` through separate branches of the tree, and the paths between them are timed with no cut, for setup and hold.

Both resets are asserted asynchronously and released through ``gb_reset_sync``, which passes the pin straight through in test mode.

Clock gating
------------

Twelve clock gates divide ``pix_clk``. Each is an ``sg13g2_slgcp_1`` behind ``gb_clock_gate``, whose test enable is ``scan_en``, so every gate passes the clock in scan shift. The latch samples the enable while ``pix_clk`` is low, so a gate passes the edge that follows a cycle with its enable high.

======================================  ============================  ============================================================
Gate                                    Clocks                        Open in the cycle before an edge when
======================================  ============================  ============================================================
``u_linebuf.g_slot[s].u_clock_gate``    LB(2s) and LB(2s+1)           the slot's pins carry an access (``men_q``), a read lands in
                                                                      the capture registers (``capture_q``), BIST is active, or
                                                                      the pixel reset is asserted
``u_acc4.g_acc[i].u_clock_gate``        ACC(i)                        as for a line-buffer slot, for the macro's own access
``u_packer.u_stg_gate``                 STG0 and STG1                 as for a line-buffer slot, for the staging access
``u_acc4.u_clock_gate``                 accumulator update logic      a 2x2 pair arrives, a sum is pending or a 4x4 pixel is made
``u_bin2.u_clock_gate``                 the 2x2 lanes                 a job is accepted or a lane stage holds one
``u_packer.u_full_gate``                full-resolution beat and      a full-resolution word arrives or a beat is held
                                        transport registers
``u_packer.u_bin2_gate``                2x2 beat assembly             a 2x2 pixel pair arrives
``u_packer.u_bin4_gate``                4x4 beat assembly             a 4x4 pixel pair arrives
======================================  ============================  ============================================================

A line-buffer slot is accessed only while the frame has a binned plane on: the frame's BIN2_EN or BIN4_EN, sampled at its first beat, enables the line buffer. The accumulators are accessed only for 4x4 rows and the staging macros only for binned beats. The macro gates stay open through reset, so that each macro sees A_BIST_EN fall when a reset ends BIST, and through BIST.

Of these, only the macro clocks can be checked without reaching into the logic, at the macro pins. ``doc/interface.rst`` gives the rules that hold there, and the testbench's ``clock_gating`` run checks them on each macro's A_CLK and A_MEN pins. Each rule was read against the RTL and seen to hold in scratch runs before it was written down: frames with every CTRL value from 0 to 7 separated by vertical blanking, then a scan shift window, and the ``bist`` run's BIST entries, all with edge counters on the macro pins.

Timing budgets
--------------

The slow corner is 1.08 V and 125 C. Setup uncertainty is 3% of the period (0.214 ns at 140 MHz) and hold uncertainty 50 ps, with 5% derates on cells and nets, early and late.

South ports
~~~~~~~~~~~

The pixel ports take 65% of the period outside, 4.643 ns, counted from the mean clock arrival at the registers. That leaves 7.143 - 4.643 - 0.214 = 2.286 ns for the input buffer, wire, the enable mux and setup, and the same from the ``px_ready`` flop back out. The input register and the ``px_ready`` flop are placed at the south pins, and their clocks must lie within 300 ps of the mean arrival. The tree's insertion delay does not enter this budget, since the port delays count from the mean arrival and not from the clock pin. Input hold at the fast corner is met with delay cells placed at the flops, never on the setup side.

North ports
~~~~~~~~~~~

The stream ports take 45% outside, 3.214 ns, which leaves 3.714 ns from the output register's clock to the pins. ``m_axis_tready`` reaches only the output register slice's control.

West ports
~~~~~~~~~~

The APB and test ports take 50% of their clock's period. The asynchronous inputs ``apb_rst_n``, ``pix_rst_n`` and ``mbist_en`` enter through synchronizers.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

At the slow corner a macro's DOUT arrives 5.26 to 5.50 ns after A_CLK. With the capture register's setup of about 0.2 ns, the 5% derate (0.28 ns) and the uncertainty, the read path needs about 6.2 ns, so it meets 7.143 ns with about 0.95 ns to spare when the macro and the capture register are clocked together. DOUT goes to the capture register with no logic, within about 50 um of the pin.

Input hold binds at the slow corner: up to 1.08 ns on DIN and 0.94 ns on ADDR. A flop beside the pins gives about 0.37 ns from clock to output, so the macro clock branch is planned about 1 ns ahead of the surrounding flops. That leaves the hold checks positive and widens the read path's margin to about 2 ns, while input setup (at most 1 ns) keeps over 4 ns. Delay cells at the macro pins cover the rest, with up to 1,400 of them in the cell budget.

Floorplan
---------

The block's outline is its die, which the chip sees as the abstract's size, so the die is the 1.6:1 rectangle. Utilization is 53%, counted as the standard-cell area of the floorplanned netlist (scan flops included) plus the macro area, over the core. The ring takes the same margin m = 30.24 um (63 sites, 8 rows) on every side, so for a core of W x H::

    W x H = (cell area + 894,860 um2) / 0.53
    W + 2m = 1.6 x (H + 2m)

H is snapped to whole rows of 3.78 um and W then to the 0.48 um site nearest the aspect.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit ``aaa9bd6`` on. Later RTL changes need a reason from a report, a review or a failing test. The frozen RTL's netlist has 601,793 um2 of standard cells with the scan flops, so the core area must be 2,823,900 um2. That gives H = 1,317.2 um, which snaps down to 348 rows (1,315.44 um), and W = 2,140.80 um (4,460 sites):

==========  ======================  ===========  ==========
Outline     Size (um)               Area (mm2)   Aspect
==========  ======================  ===========  ==========
Core        2,140.80 x 1,315.44     2.816        1.627:1
Die         2,201.28 x 1,375.92     3.029        1.600:1
==========  ======================  ===========  ==========

The netlist fills the core to 53.14% at the floorplan (layout L13, ``runs/layout.rst``). With 349 rows the die would be 2,207.52 x 1,379.70 um, 3.046 mm2, above the 3.045 mm2 that the outline allows. Up to layout L12 the aspect was applied to the core, and the die was 2,185.92 x 1,387.26 um, 1.576:1. The layout flow passes the core to the floorplan generator, so the outline no longer follows the netlist.

Macros are placed at the east and west edges in back-to-back pairs whose pin edges face an 80 um channel. The channel holds the capture registers and collars. Elsewhere a 20 um halo keeps logic off the macros until decap goes in, when the halo's rows take decap and fill. Rows are cut wherever a cell's NWell would stand closer than 1.8 um to a macro's own NWell without joining it (NW.b1).

==============  ===========================  ==============================================================
Group           Place                        Stack, bottom to top
==============  ===========================  ==============================================================
LB0 to LB3      west edge, from the south    LB0 (MX), channel, LB1 (R0), halo, LB2 (MX), channel, LB3 (R0)
LB4 to LB7      east edge, from the south    the same, mirrored
ACC0, ACC1      north-west corner            ACC0 (MX), channel, ACC1 (R0)
STG0, STG1      north-east corner            STG0 (MX), channel, STG1 (R0)
==============  ===========================  ==============================================================

A line-buffer stack is 4 x 118.78 + 2 x 80 + 20 = 655 um tall and an accumulator or staging stack 2 x 118.78 + 80 = 318 um. The centre column is 2,140.8 - 2 x (596.5 + 20) = 908 um wide between the line-buffer stacks and 2,140.8 - 784.5 - 596.5 - 2 x 20 = 720 um between the accumulator and staging stacks. The channels open toward the centre column, so the read buses run along them.

Ingress sits at the south pins with the lanes above it. The packer sits under the north pins, with the accumulator on its west and staging on its east. The band between the stacks holds the registers and the BIST controller on the west side, next to the west pins. Each pin span is centred on its column and sized from the final outline, clear of the macro halos: the south pins on Metal2 within about 500 um, the north pins on Metal2 within about 600 um, and the west pins on Metal3 in the middle band. Soft placement blockages keep the channel mouths from filling with logic.

Power grid
----------

The grid has Metal1 rails, vertical TopMetal1 straps and horizontal TopMetal2 straps, with a TopMetal1 and TopMetal2 ring. The rails reach TopMetal1 through via stacks at every TopMetal1 strap. Horizontal Metal5 straps lie over the macros alone, where they cross the macros' Metal4 supply pins, so Metal5 over the logic is left to signals and to the four read buses in particular. The chip grid feeds each rail at five TopMetal2 taps on the north edge and five on the south edge, and these are the sign-off's power sources. Each tap is a 10 um TopMetal2 wire from the die edge across its rail's ring. The VDD ring is the outer one, so each VSS tap passes through an opening in it, placed clear of the vias of the VDD straps, and each VDD tap stands 20 um west of its VSS tap. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um.

Static drop scales with current, so the requirement of 2% at 1.25 times the workload power is 1.6% at the workload power, the figure that the sign-off computes.

Finishing and test
------------------

- Decap cells fill at least half of the free area, placed before detailed routing, and fill cells the rest after it.
- Spare groups of two scan flops, one clock gate and about eight gates, inputs tied, stand on a grid of about 175 um over the standard-cell area. They must reach 2% of the routed cell area with no cell farther than 150 um from one.
- Metal and active fill are added in tiles and checked with the kit's density rules.
- Eight scan chains are balanced to one flop. Flops are swapped to scan flops after the floorplan and stitched by location after global placement. No chain ends on a synchronizer's first stage, and the macros are not in the chains.

Cell budget
-----------

============================  ==============
Unit                          Cells, planned
============================  ==============
Ingress                       800
Line buffer control, capture  2,500
Window                        2,500
Lanes (four of 1,800)         7,200
4x4 accumulator               2,500
Packer and staging            5,500
Registers and crossings       3,500
Memory BIST and collars       5,000
Clocking and resets           500
Total before layout           30,000
Macro input hold cells        up to 1,400
============================  ==============

The locked ceiling is 62,000 cells, twice the 31,000 estimate, because synthesis settings alone move the count by half. The size itself is the count at the first synthesis, with ``NUM_LANES`` set within 2 to 6 to come nearest 31,000; ``runs/synthesis.rst`` records it.

Speed grade: 160 MHz
--------------------

Release 2.0 is a faster grade of the block for a higher frame rate. It is a new base-layer build of release 1.1's function (CTRL resets to ``0x00000001`` and ID reads ``0x47420002``) with ``pix_clk`` at 6.25 ns at the slow corner. It takes release 1.0's place in the chip, so it keeps the ports, the die of 2,201.28 x 1,375.92 um, the pin positions, the supply taps and the twelve macros. Its sign-off level is ``gavelo_bin_160mhz``. Releases 1.0 and 1.1 stay as they are and are rebuilt by the same ``make``.

The grade is selected by ``SPEED_GRADE=160``, which the constraints read (``constraints/clocks.sdc``), and which the Makefile passes to synthesis and to every layout step of the grade. Release 1.0 leaves it unset, and its mode SDCs come out byte for byte as before.

Clocks
~~~~~~

========  ==========  ===========  ==========
Mode      pix_clk     Setup unc.   apb_clk
========  ==========  ===========  ==========
func      6.25 ns     0.1875 ns    20 ns
bist      6.25 ns     0.1875 ns    20 ns
shift     40 ns       1.2 ns       on pix_clk
capture   40 ns       1.2 ns       on pix_clk
========  ==========  ===========  ==========

Hold uncertainty stays 50 ps and the derates stay 5%.

Port budgets
~~~~~~~~~~~~

The grade sits in the same place in the same chip, so the wire from the bond field's receivers across the die, the wire to the packetizer and the test wiring are the same as at 140 MHz. Their share is therefore kept in nanoseconds, and only the block's own share of the cycle shrinks.

=====================================  ===============  ==============================
Ports                                  Outside          Inside at 6.25 ns
=====================================  ===============  ==============================
``px_*`` (south)                       4.643 ns         1.420 ns
``m_axis_*`` (north)                   3.214 ns         2.849 ns
``scan_*``, ``test_*``, ``mbist_*``    3.571 ns         2.492 ns
``apb_*``, ``irq``                     50% of 20 ns     9.4 ns
=====================================  ===============  ==============================

The inside column is the period less the outside delay and the setup uncertainty. The budgets count from the mean clock arrival at the port registers, so the chip balances its own registers to the grade's insertion delay. That delay is a hand-off figure at both corners (``doc/integration.rst``), because a change is work for the chip's clock tree.

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

The period shrinks by 0.893 ns and the setup uncertainty by 0.027 ns, so every register path and every port path loses 0.866 ns. Release 1.0's final database, timed at 140 MHz as its flow's reports time it, had 102 flow paths below +1.07 ns (``runs/grade_160mhz.rst``, run A1). They fall into three classes, and every other class kept more than 1.07 ns:

=======================  =========  =========  ===================================================
Class                    Paths      Worst      Step that recovers it at 6.25 ns
=======================  =========  =========  ===================================================
South inputs             100        +0.881     no padding on ends that meet hold, setup repair
                                               with 0.2 ns in hand
Reset release to the     1          +0.943     repair of the gate-enable branch on the grade's
clock-gate enables                             own wires, with 0.2 ns in hand
Register to register     1          +1.003     setup repair with 0.2 ns in hand, synthesis at the
                                               highest effort
=======================  =========  =========  ===================================================

Those reports read the constraints before the wires, so the port delays counted from a register clocked 0.07 ns later than the one at the mean arrival. Read after the wires, as the sign-off reads them, 35 paths stay under +1.07 ns, 33 of them south inputs from +0.953 ns. The south inputs had 0.10 to 0.37 ns of hold padding on 98 of the 100 paths, out of a data path of about 0.63 ns. The padding came from the hold repair, which pads ends that meet hold narrowly, and from the test-mode hold sessions, which read the constraints before the wires, so that their port delays counted from a register far from the mean arrival. The grade reads the constraints after the wires and pads no end that already meets the margin. Hold at the fast corner is met with a 0.05 ns margin in the flow, since the south inputs have about 0.05 ns of hold without padding.

The flow's timing was up to 0.2 ns kinder than the sign-off's on release 1.0. Read with the constraints after the wires, release 1.0's classes differ between the flow's extraction and the sign-off's by 0.01 to 0.06 ns on the south inputs, ``px_ready`` and the north ports, by 0.21 ns on the reset release to the staging gate over 2.5 mm of route, and by 0.32 ns on the SRAM writes, which keep more than 1.6 ns. The grade's flow therefore repairs setup to 0.2 ns, so that every class keeps that margin, and the classes with long wires keep more.

The SRAM Liberty gives A_CLK a 0.4 ns minimum pulse width and no minimum period, so the macros set no cycle limit of their own. A read needs about 6.2 ns from A_CLK to the capture register, which the macro clock lead of about 1 ns turns into about 1 ns of margin at 6.25 ns.

Reset distribution
~~~~~~~~~~~~~~~~~~

``gb_reset_sync`` stays whole, with its two stages side by side, because a copy of the second stage far from the first would cut the first stage's settling time (about 5.35 ns at 6.25 ns with both stages together). The synchronized reset passes the test-mode mux. After the clock tree, the flow takes out the repair buffers behind every reset root of over 256 reset pins and builds the root as a balanced tree of the kit's fanout of 8, as for release 1.0. The clock-gate enables that read the reset stay on the root and are buffered by the timing repair, which at 6.25 ns builds that branch for the tighter target. The delays from the second stage's output on the grade's final layout, at the slow corner with the sign-off's extraction, are:

=================  ==================  ===============  ==============
Region             Loads               Delay            Worst slack
=================  ==================  ===============  ==============
Ingress            125 reset pins      1.22 to 2.31 ns  +2.83 ns
Registers          140 reset pins      1.86 to 2.65 ns  +2.60 ns
Window             93 reset pins       1.20 to 2.31 ns  +2.83 ns
Lanes              16 reset pins       1.20 to 2.09 ns  +3.15 ns
Accumulator        21 reset pins       1.96 to 3.52 ns  +1.84 ns
                   4 gate enables      3.00 to 3.11 ns  +0.66 ns
Line buffers       80 reset pins       1.43 to 3.34 ns  +2.00 ns
                   8 gate enables      2.36 to 3.02 ns  +0.64 ns
Packer             132 reset pins      0.89 to 2.83 ns  +2.33 ns
Memory BIST        54 reset pins       2.03 to 2.30 ns  +2.86 ns
=================  ==================  ===============  ==============

The tree on the pixel reset has 126 cells, 96 of them ``sg13g2_inv_1``, with four ``sg13g2_buf_16`` and three ``sg13g2_buf_8`` among the rest. No register stage per region is needed, so the RTL fallback that the review names is not used.

Clock tree
~~~~~~~~~~

The tree is the tree builder's, from the ``pix_clk`` pin, with leaf clusters of 8, buffers every 100 um and a skew bound of 0.2 ns, and with the early branch for the macro clock gates, as for release 1.0. We kept it at 6.25 ns because every class closes with it and because the insertion delay is what the chip balances to. On the grade's layout ``pix_clk`` reaches the registers 2.58 ns after the pin at the slow corner with 0.38 ns of skew, and 1.07 ns after it at the fast corner with 0.14 ns of skew (1.0: 2.50 and 0.29 ns, 1.04 and 0.11 ns). A centre-fed trunk, which would shorten both, was not tried.

Synthesis and layout
~~~~~~~~~~~~~~~~~~~~

- Synthesis runs at 6.25 ns at the highest effort, which gave 29,614 cells against 30,465 at the default effort and the same estimated slack.
- Placement uses release 1.0's floorplan as its generator writes it, so outline, pin spans, macros, halos, grid and taps come out identical, and the supply tap list equals 1.0's. Every pin is then placed where release 1.0's layout placed it, from that layout's own pin placement.
- Setup is repaired to 0.2 ns and hold to 0.05 ns, and no end that meets the hold margin is padded (``flow/config.mk``, ``flow/post_cts.tcl``, ``flow/pre_grt.tcl``, ``flow/test_mode_hold.tcl``).
- The spare groups within the cell reach of the register block, and at least the two nearest, gain two scan flops each on the register clock (the net that clocks the ``u_regs`` flops, behind the clock mux), so that a metal-only change can add a register-bus register.

Low-power grade: release 2.1
----------------------------

Release 2.1 is the 160 MHz grade with the power of its idle register banks recovered. It keeps release 1.1's function and what the chip's floorplan and grid see of release 2.0: the ports, the die, the pin positions, the supply taps, the twelve macros, ``pix_clk`` at 6.25 ns and every port budget. It is a new base-layer build, so the chip balances its clock to release 2.1's own timing models. Its sign-off level is ``gavelo_bin_160mhz_lp`` and its RTL is release 1.1's with ``eco/release_2_1.patch`` applied after ``eco/release_1_1.patch``. The ``lp-*`` targets run the grade's steps on it in folders of its own, with ``LOW_POWER=1`` for the settings that only its flow reads. Releases 1.0, 1.1 and 2.0 rebuild unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The tables come from the sign-off's power tables on the sustained workload (typical corner, activity from the final netlist's simulation), by ``scripts/power_classes.py``. Release 2.0's are those of pass P8; release 2.1's are those of its final layout, L5 (``runs/lowpower_21.rst``).

==========================  ===============  ===============
Class                       2.0, mW          2.1, mW
==========================  ===============  ===============
Flops (5,701)               32.15            15.71
Clock tree                  15.05            8.29
Logic                       7.58             6.78
SRAM macros                 4.38             4.38
Spare cells                 1.23             0.15
Clock gates                 0.10             0.37
Fill, decap and antennas    0.07             0.07
Total                       60.56            35.75
==========================  ===============  ===============

==========================  ===============  ===============
Unit                        2.0, mW          2.1, mW
==========================  ===============  ===============
Top level (tree, repair)    19.26            11.91
``u_packer``                15.00            9.07
``u_linebuf``               9.81             6.33
``u_window``                4.74             1.97
``u_ingress``               3.54             1.84
``u_bin2``                  3.31             2.67
``u_regs``                  2.31             0.30
``u_acc4``                  2.19             1.54
``u_mbist``                 0.37             0.10
==========================  ===============  ===============

Nearly all of a flop's power is its clock pin's, drawn on every edge whether it loads or not. The clock tree's class holds the tree builder's buffers, the macro clock chains and the reset trees, and the top level holds the tree and the repair buffers, which carry no unit's name.

Register-bank clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank of 8 or more flops that shares one load condition and loads on fewer than half of the workload's cycles gets a ``gb_clock_gate`` of its own, with that condition as its enable and no enable mux behind it. A bank with several conditions is gated on their OR, with its D selected among them (the accumulator's address register, the staging address). The rule selects 83 gates over 4,164 flops, which drew 23.36 mW in release 2.0. ``eco/release_2_1.patch`` lists every gate with its bank's flops, its power in release 2.0 and the share of cycles on which it opens, from ``scripts/gate_banks.py``. By unit:

=============  =====  =====  ==============================================================  =======  =============
Unit           Gates  Flops  Banks                                                           2.0 mW   Opens on
=============  =====  =====  ==============================================================  =======  =============
``u_packer``   23     1,411  eight FIFO entries, eight row descriptors, 2x2 and 4x4 beats    7.68     0 to 34%
                             and their assembly, staging address and write data, holding
                             register
``u_window``   3      613    pixel window, job pair, frame settings                          4.31     0.3 to 45%
``u_linebuf``  10     457    write data and access registers of the four slots, the two      2.82     11 to 45%
                             column stages
``u_ingress``  4      296    parked configuration, frame settings, restart and skid beats    2.05     0 to 0.3%
``u_regs``     10     445    WEIGHT0 to 3, OFFSET, snapshot, APB response, pixel-side        2.03     0 to 0.8%
                             holding register, configuration, frame count
``u_bin2``     14     510    products and result of each of the six lanes, two tag stages    1.74     15 to 45%
``u_acc4``     5      104    macro access, lower and upper partial sums, output pixel,       0.45     11 to 23%
                             odd pixel
BIST           14     328    March counters and bus, fail map, twelve collars                2.28     0.2% (reset)
=============  =====  =====  ==============================================================  =======  =============

The shares are of the workload's 9,076 ``pix_clk`` cycles (apb_clk cycles for the APB registers), its reset included. Banks that stay on their clock:

- the port registers ``u_ingress.data_low`` and ``data_high``, ``px_ready`` and the north output slice, since their clock arrival sets the port budgets;
- ``u_packer.skid_data``, whose load condition reads ``m_axis_tready``, a port, and ``beat_data``, ``transport_data`` and ``arb_data``, which load on every full-resolution or output beat, over half of the cycles;
- the flops that compute a gate's enable, such as ``u_regs.cfg_loaded``, and the BIST controller's synchronizer, sequencer, timer, A_BIST_EN flops, ``bist_active``, ``bist_clear``, ``mbist_done`` and ``mbist_fail``.

Every gate sits on the free ``pix_clk`` or ``apb_clk`` net, also where its enable implies an existing unit gate (the lanes, the beat assembly), so that no gate stands behind another and the tree keeps one gate level. Every gate takes ``scan_en`` on its test enable, so shift passes every bank and the chains keep their flops.

Enable timing
~~~~~~~~~~~~~

On ``pix_clk`` each enable is a register of the unit or a short decode of registers: the FIFO push and its write pointer, the line buffer's write and read strobes, the column and job valids, the lanes' start. On ``apb_clk`` the register gates take the APB write decode from the ports (P3), so a write lands at the edge that ends its access cycle, as before, with about 9.4 ns of the west budget inside. The sign-off times all of them as gating checks. On the final layout the worst are +0.88 ns of setup (the reset synchronizer to a collar's gate) and +0.19 ns of hold (a lane's ``products_valid`` to its result gate) on ``pix_clk``, and +5.63 ns of setup on ``apb_clk`` (``apb_pwdata[19]`` to the snapshot gate). The banks with an asynchronous reset also open in reset, because the bench's two-state simulator applies that reset only at an edge of the reset or the clock.

BIST
~~~~

The ``mbist_en`` synchronizer, the sequencer and its timer, the A_BIST_EN flops of the controller and of each collar, ``bist_active``, ``bist_clear``, ``mbist_done`` and ``mbist_fail`` stay on the free clock (P2). The March counters and the rest of the bus are gated on the synchronized request or ``bist_active``, so they run from the request until the exit sequence ends, and the exit leaves each of them at its idle value. Each collar is gated on the bus's hold bit, which rises with the request and falls four cycles after A_BIST_EN, by which time the collar's pipeline holds its idle values. The fail map loads only at its clear and its capture. The macros therefore see A_MEN and A_BIST_MEN low a cycle on each side of A_BIST_EN, as before.

Spare flops
~~~~~~~~~~~

The 170 spare flops on ``pix_clk`` have their clock pins tied low, and the 30 on the register clock stay on it. We built both ways to the clock tree (``runs/lowpower_21.rst``, run C1). Behind the groups' own gates the tree took 2,354 buffers against 1,963, and the spare cells drew 0.72 mW against 0.07 mW with the timer's default activity, so the tied pins won. A metal-only change that uses a tied flop moves its clock pin to the nearest leaf net of the register's own branch of the tree that has a load to spare under the fanout limit of 8. The spare clock map says, for every flop, how it is brought into use. Trial T1 (``runs/lowpower_21.rst``, ``make lp-flop-trial``) did this for two flops on L5, one on the free tree and one behind a gate: both routed clean and arrived with their registers, by the layout tool's own extraction.

Clock tree
~~~~~~~~~~

The tree keeps leaf clusters of 8 (the kit's fanout limit) and the skew bound of 0.2 ns, and spaces its buffers 300 um apart instead of 100 um. Built from the same placement, the spacing gave (run C2):

=========  ======  ===========  =============  =====  ===========
Spacing    Cells   Path depth   Latency, slow  Skew   Tree power
=========  ======  ===========  =============  =====  ===========
100 um     2,065   28 to 33     2.55 to 2.70   152    11.53 mW
200 um     1,816   20 to 23     2.09 to 2.20   111    10.78 mW
300 um     1,644   18 to 20     1.98 to 2.08   95     11.05 mW
=========  ======  ===========  =============  =====  ===========

The latencies are the tree builder's at the slow corner in ns and the skews in ps, and the power is that of the tree at the clock-tree stage with the timer's default activity. We took 300 um for the shortest insertion delay and the smallest skew, at a power within 0.3 mW of the best. With 100 um the gates' extra stage made the tree 0.22 ns longer than release 2.0's at sign-off, outside the 0.15 ns window. The shallower tree reaches the far macros' clock gates late over 300 um chains of ``sg13g2_buf_8``, so release 2.1's chains take ``sg13g2_buf_16`` every 450 um, which brings every macro clock pin 1.01 to 1.15 ns ahead of the registers' mean at the slow corner on L5.

Timing
~~~~~~

Every class keeps 0.2 ns at sign-off and every port path 0.05 ns of setup and hold (P1). Release 2.1's flow times each corner with wire values fitted to release 2.0's sign-off extraction (``flow/layer_rc_signoff.tcl``, written by ``scripts/fit_layer_rc.py``): the sign-off times one extraction at both corners, with its capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one, and the fit gives the total capacitance of the data nets within 2% and their resistance within 0.1%. The flow then repairs what the sign-off times, so its margins only cover the step from global routes to extracted wires: setup 0.23 ns and hold 0.065 ns. These settings are read only where ``LOW_POWER=1``, so releases 1.0, 1.1 and 2.0 rebuild with their sums (P4).

Expected and measured
~~~~~~~~~~~~~~~~~~~~~

The plan expected 42 to 45 mW. The gates took the flops behind them from 23.36 to 7.09 mW and the tree from 15.05 to 8.29 mW, the spare cells gave up 1.08 mW, and the new gates draw 0.28 mW, which brings the block to 35.75 mW, 41% below release 2.0. The saving came out larger than planned on the tree, whose branches below the gates stop with them, and whose wider spacing took 10% of its cells.
