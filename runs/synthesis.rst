First synthesis
===============

Gavelo-BIN is synthesized flat at the slow corner (1.08 V, 125 C) against ``constraints/func.sdc``, with the slow views of both SRAM macros and the technology LEF for wire estimates. The units stay modules during the run only so that their cells can be counted. This record gives the size of the first synthesis of the complete RTL, for every ``NUM_LANES`` from 2 to 6, and the checks that were run on that netlist.

Inputs and commands
-------------------

- RTL: the files listed in ``design.json``, in the working tree on top of commit ``8e960d9``, before the units were committed. Their content hash is ``8d90adfdc6fe253c`` (the first 16 digits of ``sha256sum`` over the output of ``sha256sum`` on the files, in the order of ``design.json``).
- ``make -f tools/tools.mk synth-lanes`` made the five netlists in ``build/synth/lanes_N``, one run after another with four threads each.
- ``make -f tools/tools.mk synth`` made ``build/synth/gavelo_bin.synth.v`` at the RTL's own ``NUM_LANES`` of 4. It is byte for byte the netlist of ``lanes_4``.

Cells by NUM_LANES
------------------

Counts are every cell of the netlist: the 12 macros, registers, logic, and the tie cells and buffers that synthesis adds. Hold cells at the macro pins and the clock tree come later, in layout.

=========  ======  ==========  =============  ===========================
NUM_LANES  Cells   Registers   From 31,000    Lanes with their dealer
=========  ======  ==========  =============  ===========================
2          24,007  5,372       -6,993         3,069
3          26,141  5,461       -4,859         5,190
4          27,076  5,536       -3,924         6,220
5          29,427  5,630       -1,573         8,571
6          30,441  5,701       -559           9,618
=========  ======  ==========  =============  ===========================

``NUM_LANES`` = 6 comes nearest 31,000, at 30,441 cells. One lane costs about 1,460 to 1,540 cells. An odd lane count costs some 400 to 800 cells more in the dealer that hands jobs round the lanes, which takes the lanes in pairs when their number is even and otherwise needs a pointer that wraps. Every setting met 7.143 ns by the synthesis estimate of the layout, with 0.01 to 0.07 ns to spare.

Cells by unit
-------------

Units are grouped as in the plan's cell budget. The collars sit inside the line buffer, the accumulator and the packer, and are counted here with the BIST controller. The macros count with the unit that holds them (eight in the line buffer, two each in the accumulator and the packer).

================================  ========  ==============  ==============
Unit                              Plan      4 lanes         6 lanes
================================  ========  ==============  ==============
Ingress                           800       1,893           1,895
Line buffer control and capture   2,500     3,221           3,221
Window                            2,500     2,853           2,835
Lanes                             7,200     6,220           9,618
4x4 accumulator                   2,500     969             979
Packer and staging                5,500     8,258           8,235
Registers and crossings           3,500     1,883           1,876
Memory BIST and collars           5,000     1,667           1,653
Clocking and resets               500       112             129
Total                             30,000    27,076          30,441
================================  ========  ==============  ==============

The packer and the ingress are well over their estimates and the BIST, the registers and the accumulator well under. The total at four lanes is about 10% below the plan.

What the netlist shows
----------------------

- 64 registers with an asynchronous set (reset value 1) store the complement of their RTL value in a flip-flop with a clear pin, because the kit has no plain flip-flop with a set pin. They are in ``u_regs`` (``cfg``, ``snapshot``, ``weight``, ``ctrl``, ``width_div32``) and ``u_packer`` (``bin4_read``, ``bin4_write``). The equivalence check below proves them.
- 28 register bits have no cell because nothing reads them: ``access_q`` and ``bist_en_q`` of the twelve SRAM wrappers, which only feed an assertion, and bit 94 (the top bit of ``width_div32``) of ``u_regs.cfg``, ``u_regs.snapshot``, ``u_regs.holding`` and ``u_ingress.parked_cfg``, since the column count wraps from 64 to 0 by design.
- The reset select in ``gb_reset_sync`` (``test_mode ? rst_in_n : stage2``) is built of gates. It could pass a glitch if ``test_mode`` and a reset changed together. ``test_mode`` is static within a mode, so this does not arise in use.
- Synthesis leaves the buffering of 24 high-fanout register nets to layout. In a timing of the bare netlist the APB reset, which the pixel side synchronizes, therefore arrives 7.91 ns after its launch against a bound of 7.143 ns. In the placed design of run R7, with estimated wires, the same path arrives at 2.50 ns, 4.23 ns inside the bound.

Checks
------

============================  ===========================================  =================================
Check                         Design                                       Result
============================  ===========================================  =================================
Equivalence to the RTL        ``build/synth/gavelo_bin.synth.v``, 4 lanes  equivalent (exit 0)
Equivalence to the RTL        ``build/synth/lanes_6``, 6 lanes             equivalent (exit 0)
Equivalence, bad input        the same netlist with one NAND2 turned       not equivalent (exit 1)
                              into a NOR2 in ``u_ingress``
Equivalence to the RTL        placed DEF of placement run R7               equivalent (exit 0), RTL hash
                              (``3_5_place_dp.def``, scan stitched)        ``6badae62f4113220``
Constraint check, four modes  ``build/synth/gavelo_bin.synth.v``           pass in every mode
Constraint check, four modes  placed DEF of placement run R7               pass in every mode
Constraint check, bad input   ``tests/cases/constraints_bad_func.sdc``     fail, 207 problems
Early sign-off, four modes    ``build/synth/gavelo_bin.synth.v``           lock, constrained, exceptions and
                                                                           sdc passed
============================  ===========================================  =================================

The placed design came from an earlier state of the RTL (hash ``6badae62f4113220``) and was proved against the reference of that state. The equivalence job holds ``scan_en`` at 0, takes ``scan_out`` off both designs and compares the macros at their pins. The bad constraint file leaves out the stream ports and names a port that does not exist, and the check reports both::

    CONSTRAINTS FAIL tests/cases/constraints_bad_func.sdc on build/synth/gavelo_bin.synth.v: 207 problems
      read_sdc: [WARNING STA-0366] port 'px_start' not found.
      read_sdc: [WARNING STA-0471] no valid objects specified for -from.
      check_setup: Warning: There are 101 output ports missing set_output_delay.
      check_setup: Warning: There are 101 unconstrained endpoints.
      report_checks: paths from m_axis_tready that no constraint bounds

Early sign-off ran on a configuration that lists the four modes and gives the capture mode's clock and ports, which the specification's limits do not cover (see below).

Earlier state of the APB slave
------------------------------

The first synthesis of an earlier state of the RTL missed the APB clock by 2.2 ns by the estimate. ``apb_prdata`` and ``apb_pslverr`` were decoded combinationally from ``apb_paddr`` and ``apb_pwdata``, and with 50% of the period outside at each end such a path has no time at all. The APB outputs now come from registers, and ``apb_clk`` is met.

=====================  ====================  ====================
Figure                 Before                After
=====================  ====================  ====================
Worst APB path         -2.27 ns              met
Cells, 4 lanes         29,316                27,076
=====================  ====================  ====================

The cell counts differ for other RTL changes too, so only the slack is a before and after of this fix.

Not checked
-----------

- The capture mode has no clock or port entry in the specification's limits. Sign-off accepts the mode, but its ``sdc`` check fails on ``pix_clk: 40 ns (at most 7.1429, the design's target_ns, where no [[timing.clock]] gives its period_ns)`` and on every port without a budget, until the sign-off configuration gives both for ``capture``.
- Sign-off's own equivalence and RTL checks were not run. They need the final layout.
- OpenROAD's check for several clocks at one register is left out of the constraint check, because it ignores case analysis and lists every APB register behind the test clock mux. Sign-off's ``constrained`` check covers it.
- Timing of the synthesized netlist is the synthesis estimate and a timing with ideal wires only. Setup and hold after layout are in ``runs/placement.rst`` and later records.
