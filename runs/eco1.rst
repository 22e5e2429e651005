Metal-only change E1: release 1.1 on layout L13
===============================================

Release 1.1 changes two register values and nothing else at the ports: CTRL resets to ``0x00000001`` (FULLRES_EN alone) and ID reads ``0x47420002``. The change is ``eco/release_1_1.patch`` on the RTL, model, testbench and specification of 1.0, and E1 is its metal-only implementation on the routed database of layout L13 (release 1.0). Every figure below comes from sign-off pass 6 (P6, ``runs/signoff_pass6.rst``), a ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout that built L13 and E1 in one run, unless another run is named.

From RTL change to gate change
------------------------------

The patch changes two constants of ``rtl/gb_regs.sv``: ``BLOCK_ID`` and the BIN2_EN and BIN4_EN fields of ``CFG_RESET``, the reset configuration that seeds CTRL, the snapshot that the pixel side loads after a pixel reset, and the pixel side's own configuration. The patched copy was synthesized with the settings of 1.0 (28,158 cells without buffers and ties), and ``scripts/eco_plan.py`` compared it with L13's routed netlist register by register. It pairs registers by name and simulates each one's next state, in the RTL's polarity, over the same random register values and inputs in both netlists. Eight of the 5,701 registers differ:

==================================  ===================================  ==========================================
Register                            Difference                           Mapped onto
==================================  ===================================  ==========================================
``u_regs.ctrl[1]``, ``ctrl[2]``     reset value 1 becomes 0              register held true: a spare inverter in
``u_regs.snapshot[95]``, ``[96]``                                        front of D, and the inverter that read Q
``u_regs.cfg[95]``, ``cfg[96]``                                          turned round to drive the old output net
``u_regs.response_data[0]``,        next state differs when the ID is    D from a spare XOR of the old D and the
``response_data[1]``                read (``u_regs._1324_``)             net ``u_regs._1324_``
==================================  ===================================  ==========================================

The reset-low flops of 1.0 held the six reset-1 registers inverted, with an inverter after Q. A register that now resets to 0 must hold its value true, so the spare inverter goes in front of D and the existing inverter is turned round: its input moves to the register's output and its output drives the old inverted net, whose loads stay as they were. The loads that read the true value move to Q itself, and the scan chain's next flop is moved with them, so each chain still shifts true values. Four of the turned inverters now drive nothing, because their old net had only the scan load.

For ``response_data[0]`` and ``[1]`` the planner searched the nets of L13 for one that equals the difference of old and new next state, and found ``u_regs._1324_`` (``nor2b`` of the access enable and the decode of address 0x000). The old ID drove bit 0 high and bit 1 low at that term, so the new next state is the old one XOR the term on both bits.

Spares and nets
---------------

``flow/eco.tcl`` read the plan and took the nearest free spare of each kind from 1.0's spare map, checking in the database that every input was still tied. It took the spares off their tie nets, rewired, and routed only the touched nets with an incremental global route and detailed routing, with antennas cured by metal bridges alone. It saved a database after the edits, after routing and after the checks (``build/flow/eco1/stages/``), and took 2 s. The stock flow's final report and GDS merge ran on the result as the layout variant ``eco1``, and the fill was drawn again.

==================  ======  =====================  ===============  ============
Spare               Group   For                    Master           Distance
==================  ======  =====================  ===============  ============
``spare_43_inv``    43      ``cfg[95]``            sg13g2_inv_4     58.1 um
``spare_33_inv``    33      ``cfg[96]``            sg13g2_inv_4     154.1 um
``spare_42_inv``    42      ``ctrl[1]``            sg13g2_inv_4     146.4 um
``spare_55_inv``    55      ``ctrl[2]``            sg13g2_inv_4     156.7 um
``spare_41_inv``    41      ``snapshot[95]``       sg13g2_inv_4     241.6 um
``spare_56_inv``    56      ``snapshot[96]``       sg13g2_inv_4     246.1 um
``spare_41_xor``    41      ``response_data[0]``   sg13g2_xor2_1    46.7 um
``spare_40_xor``    40      ``response_data[1]``   sg13g2_xor2_1    28.0 um
==================  ======  =====================  ===============  ============

Distances are between cell centres. The edit touched 37 nets: the eight registers' old data nets and eight new ones, the six true and six inverted output nets, the term net, and eight tie nets that lost a spare input. The router kept the wires of the touched nets where they still fitted their pins and routed the rest again. It also moved two untouched nets (``u_regs._0173_`` and ``u_regs._0739_``), so 39 nets differ from L13. The spare measurement counts the eight used spares as logic: the free spares take 3.81% of the cell area, every cell lies within 98.2 um of a group, and 78 of the 85 groups keep their full set (``make measure-spares`` on E1).

Layers
------

New wire is held to Metal2 and Metal3 (``ECO_LAYERS``), with ways into pins on Metal1. The changed shapes per layer, from the routed DEFs of L13 and E1:

==============  ===========  ====================================================
Layer           Nets         What changed
==============  ===========  ====================================================
Metal1, Via1    37           pin access of the touched nets
Metal2, Via2    39           new and rerouted wire
Metal3          39           new and rerouted wire
Via3, Metal4    4            wire of ``_0552_``, ``_0558_`` and ``u_regs._0001_``
                             taken down, ``u_regs._0173_`` moved up
Via4 and above  0            unchanged
==============  ===========  ====================================================

The filled GDS shows the same, read with KLayout after P6 (an XOR of each layer's drawn shapes and of its fill, datatype 22, between the two releases' final GDS files):

==============  =========================  ==========================
Layer           Drawn, XOR area            Fill, XOR area
==============  =========================  ==========================
Activ           0                          0 (5,516 tiles in both)
Metal1          0 (3 shapes more)          0
Metal2          296.3 um2                  1,376.0 um2
Metal3          320.1 um2                  719.6 um2
Metal4          43.6 um2                   71.4 um2
Metal5          0                          0
TopMetal1       0                          0
TopMetal2       0                          0
==============  =========================  ==========================

The fill of a layer is drawn from that layer's own shapes, the cell outlines and the macros, so the fill step ran on the whole GDS and changed the fill of Metal2 to Metal4 alone. The three added Metal1 shapes lie on metal that was there. The via and base layers were not compared in the GDS, and the sign-off's ``frozen`` check holds the base layers and the upper via layers in the DEF.

Metal4 and Via3 could not be kept. Three touched nets carried Metal4 wire in L13. The router takes up a net's wire where it no longer fits the net's pins, and each of the three lost a pin at the moved driver, so their Metal4 segments went with the rest. A trial that destroyed every touched wire first moved 44 nets and changed Metal5 as well. The sign-off configuration therefore freezes Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and lets the change touch Metal1 to Metal4 and Via1 to Via3.

Frozen layout
-------------

``signoff/gavelo_bin_eco1.toml`` includes the locked limits of 1.0 unchanged and compares E1 with L13's routed DEF. It keeps the ports, the netlist, the pins, the pin order, the outline, the placement, the base layers and the clock tree, and the six layers above. Under ``except`` it lists the 30 cells whose connections change, each a part of the change: the eight spares, the eight registers, and the fourteen gates that now read a true register output directly.

===============  ======  ======
Figure           Goal    E1
===============  ======  ======
cells_added      0       0
cells_removed    0       0
cells_moved      0       0
cells_resized    0       0
nets_rerouted    50      39
===============  ======  ======

Timing against P5
-----------------

The change did not move the worst paths. The worst setup in func is still the pixel reset synchronizer into the packer's staging gate.

=======  ===================  ===================  ===================  ===================
Mode     Setup, slow          Setup, fast          Hold, slow           Hold, fast
=======  ===================  ===================  ===================  ===================
func     +0.739 (P5 +0.739)   +1.745 (+1.745)      +0.281 (+0.281)      +0.087 (+0.087)
bist     +0.739 (+0.739)      +1.745 (+1.745)      +0.281 (+0.281)      +0.087 (+0.087)
shift    +10.859 (+10.859)    +15.757 (+15.757)    +0.281 (+0.281)      +0.085 (+0.085)
capture  +10.859 (+10.859)    +15.757 (+15.757)    +0.281 (+0.281)      +0.085 (+0.085)
=======  ===================  ===================  ===================  ===================

At the rewired registers (``flow/report_eco_paths.tcl``, which ``make eco-paths`` runs, run after P6 on its build with 1.1's sign-off extraction in func), the least setup at a data input is +2.652 ns (``cfg[96]``, slow corner) and the least hold +0.306 ns (``cfg[95]``, fast corner). The pixel-side ``cfg`` registers lie far from the critical paths, so the spare inverter and its 154 um of wire cost nothing that the sign-off reads.

Checks
------

The register comparison of E1's routed netlist with the resynthesis (``make eco-check``, the flops' stored values, 8,192 samples) found no difference in any of the 5,701 registers. Run on L13's netlist instead it fails, with the ten registers that the change moves. The sign-off's ``equiv`` and ``rtl`` checks proved E1 equal to the resynthesis and to the patched RTL.

The sign-off of E1 in P6 (``gavelo_bin_eco1``), in its own folder ``build/signoff/gavelo_bin_eco1``, gave SIGNOFF OPEN with 29 checks passed. Some of its lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 104 s
   PASS  slack        84 of 84 items passed, 129 s
   PASS  frozen       15 of 15 items passed, 167 s
           note: netlist: frozen.except allows 30 changes
   OPEN  mutants      1 of 2 items passed, 295 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  rtl          6 of 6 items passed, 391 s
   PASS  ir           2 of 2 items passed, 545 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF OPEN gavelo_bin_eco1 (not signed off): 29 passed; open: mutants

The mutant draw on the patched RTL has the survivors of 1.0 (3, 9, 11, 14 and 15, and 98 and 99 in control), and mutants 10 and 18 were proved equivalent. The row ``gavelo_bin_eco1:mutants:all`` of ``signoff/pending`` gives the cause (``runs/mutants.rst``). The release run on the same build (``signoff run signoff/gavelo_bin_eco1.toml --release``) gave SIGNOFF FAIL, failed: mutants (``runs/signoff_pass6.rst``).

Pass 7 signed E1 off with the same files, once the ``clock_gating`` run caught survivors 9, 14 and 15 (``runs/signoff_pass7.rst``).

In P6 the stage ran a second time within the own checks of 1.1, after the sign-off had read the layout, because its plan depended on the netlist of the folder that those checks name. It gave the same routed DEF, and the hand-off of 1.1 confirmed the sums that the sign-off read. The Makefile of commit ``0dd4bf9`` keeps the stage on the layout's own views, and a clean ``make signoff`` of that commit ran it once (``runs/signoff_pass6.rst``).

Not checked: the kit's own DRC deck on the SRAM layouts (as for 1.0), and a chip that reads the views of 1.1.
