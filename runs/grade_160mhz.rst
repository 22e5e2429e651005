160 MHz grade
=============

These runs took the 160 MHz grade (release 2.0) from release 1.1's sources to a layout that the sign-off passes. Every layout ran from a clean folder of its own with the grade's settings of its time, on four threads and eight for detailed routing. Slacks are func at the slow corner for setup and at the fast corner for hold, with the sign-off's extraction where the row says sign-off.

Release 1.0's paths by class (A1)
---------------------------------

``make path-classes`` lists every setup endpoint of a database below a threshold, by class. On release 1.0's final database (pass 7) at 140 MHz with the flow's extraction it gave these classes below +1.07 ns. The first column reads the constraints before the wires, as release 1.0's own stage reports did. The other two read them after the wires, as the sign-off does.

=======================  =====================  =====================  =====================
Class                    Flow, as reported      Flow, wires first      Sign-off extraction
=======================  =====================  =====================  =====================
South inputs             100 paths, +0.881      33 paths, +0.953       45 paths, +0.940
Reset release to gates   1 path, +0.943         1 path, +0.943         3 paths, +0.738
Register to register     1 path, +1.003         1 path, +1.003         4 paths, +1.004
``px_ready``             none, +1.369           none, +1.279           none, +1.236
North ports              none, +1.224           none, +1.296           none, +1.240
SRAM reads               none, +2.061           none, +2.061           none, +2.053
SRAM writes              none, +1.940           none, +1.940           none, +1.625
West ports               none, +1.840           none, +1.911           none, +1.831
=======================  =====================  =====================  =====================

The worst south input (``px_data[24]`` to ``u_ingress.data_low[24]``) spent 0.787 ns in five cells, 0.253 ns of it in two hold buffers, against a 0.312 ns setup, and its register was clocked 0.28 ns before the reference register. The reset release to ``u_packer.u_stg_gate`` ran through the test-mode mux and 12 buffers (3.34 ns), four of them the reset tree's ``sg13g2_buf_1`` and five the repair's rebuffers. Timed at 6.25 ns, the same database gives +0.015 ns in the flow (a south input) and -0.129 ns with the sign-off's extraction (the reset path), both with the constraints read before the wires.

Each class's recovery step is in ``doc/plan.rst``, "Budgets at 6.25 ns".

Synthesis
---------

================  =======  ===============================  ========
Effort            Cells    Estimated slack at 6.25 ns       CPU
================  =======  ===============================  ========
default (medium)  30,465   -0.13 ns (``px_ready`` to pin)   6 s
high              30,049   -0.10 ns                         29 s
max               29,614   -0.10 ns                         121 s
================  =======  ===============================  ========

The grade synthesizes at the highest effort. Its netlist is ``151422cc4ead0800`` from every run.

Layouts
-------

======  ========================================================  ==============  ==============  ==============
Run     Change                                                    Flow            Sign-off        Hold buffers
======  ========================================================  ==============  ==============  ==============
P1      placement only, ideal clocks                              +0.108 setup    not run         not repaired
G1      release 1.0's flow settings at 6.25 ns                    -0.131, +0.094  -0.070, +0.078  240 at the tree, 116 in test modes
G2      test-mode hold and stage timing read the constraints      +0.169, +0.050  +0.138, +0.039  82 in test modes
        after the wires
G3      G2, setup repaired to 0.2 ns and hold to 0.05 ns          +0.117, +0.061  not run         161, 167, 128
G4      G3, no padding of ends that meet the hold margin          +0.238, +0.043  +0.231, +0.033  145, 6, 9
L1      G4 in the grade's own folder                              +0.238, +0.043  +0.231, +0.033  145, 6, 9
L3      L1, every pin placed where release 1.0's layout placed    +0.315, +0.035  +0.235, +0.003  see below
        it
======  ========================================================  ==============  ==============  ==============

The three hold counts are those of the repair after the tree, the repair on the global routes and the test-mode sessions.

**P1.** With ideal clocks the SRAM reads were the worst (+0.11 ns), since the macro clock lead is not yet there. They are not a real class at this stage.

**G1.** Six south inputs missed at sign-off, by 0.211 ns in all:

::

    fail setup/func/slow_1p08V_125C: -0.069918 ns (at least 0), px_data[18] to u_ingress.data_low[18]$_DFFE_PP_/D; 6 of 12900 endpoints miss, by 0.211 ns in all

The path carried two hold buffers (0.30 ns at the slow corner), one from the repair after the tree and one from the capture-mode hold session, which found 40 ends under its margin and put in 104 buffers. That session read the constraints before estimating the wires, so its port delays counted from a register picked on unloaded nets.

**G2.** The test-mode sessions and the stage timing now read the constraints after the wires (``SDC_AFTER_PARASITICS``). Every check of a whole sign-off run passed except the record, which had no row for the grade yet (29 passed, 26 min). The south inputs and the ingress mux select were the worst, both at +0.14 ns, still with 0.28 to 0.30 ns of padding on the worst paths.

**G3.** Repair to 0.2 ns of setup raised the other classes (register to register from +0.24 to +0.35 ns in the flow) but not the south inputs, which now had three hold buffers (0.36 ns). The capture-mode session reported no hold violation and still put in 112 buffers: the repair pads ends that meet hold narrowly, for coupling and variation, unless told to keep nothing in hand at ends that meet the margin.

**G4.** No end that meets the hold margin is padded, after the tree, on the global routes and in the test-mode sessions. Hold buffers fell from 456 to 160, and the south inputs gained 0.12 ns. Every class keeps at least 0.2 ns at sign-off:

=======================  ==============  ==============
Class                    Flow            Sign-off
=======================  ==============  ==============
South inputs             +0.238          +0.236
``px_ready``             +0.469          +0.445
North ports              +0.801          +0.739
Reset release to gates   +0.403          +0.284
Reset recovery           +1.884          +1.760
SRAM reads               +1.054          +1.068
SRAM writes              +1.092          +0.814
West ports               +1.192          +1.109
Register to register     +0.354          +0.365
=======================  ==============  ==============

The worst hold at sign-off is +0.033 ns, from ``u_window.job_frame_first`` to a lane's ``products[61]``, in every mode.

**L1.** The same settings in ``build/flow_160mhz`` gave the same routed DEF (``c8c3615672bdec6f``) and filled GDS (``0f995f6c3cd635c0``) as G4. Its whole sign-off run gave SIGNOFF PASS with 29 checks passed (26 min), and the grade's own checks and hand-off passed. The abstract comparison with release 1.0 then failed:

::

    DIFFERENT pin scan_out[6]: Metal3 rect 0 980.6 0.72 980.8 against Metal3 rect 0 983.12 0.72 983.32
    DIFFERENT pin test_mode: Metal3 rect 0 843.68 0.72 843.88 against Metal3 rect 0 809.24 0.72 809.44
    ABSTRACT DIFFER: 259 differences

The floorplan gives each edge's span, and the pin placer sets the pins within it by the netlist's placement, so the grade's pins moved. The same comparison on release 1.1, a metal-only change, matches.

**L3.** The grade now places every pin from release 1.0's own pin placement (``3_2_place_iop.tcl`` of 1.0's layout), and the abstracts match (263 pins, 20 tap shapes). The new placement gave the flow +0.315 ns. At sign-off every class keeps at least +0.23 ns:

=======================  ==============  ==============
Class                    Flow            Sign-off
=======================  ==============  ==============
South inputs             +0.315          +0.290
``px_ready``             +0.543          +0.525
North ports              +0.424          +0.360
Reset release to gates   +0.791          +0.635
Reset recovery           +1.933          +1.844
SRAM reads               +1.101          +1.110
SRAM writes              +1.382          +1.124
West ports               +1.177          +1.110
Register to register     +0.421          +0.235
=======================  ==============  ==============

Hold is +0.0033 ns at sign-off, from ``scan_in[6]`` to the head of chain 6 (``u_bin2.g_lane[2].u_lane.pixel[9]``, SCD pin), in the shift mode at the fast corner, and +0.0047 ns on the same path in func. The flow saw +0.035 ns on its own extraction. That path moved with the pins. The likely cause of the gap, not measured on its own, is that the sign-off's fast corner takes minimum RC where the flow's repair takes nominal RC, which shortens the data path on its long wire from the west edge by more than the repair's 0.05 ns margin allowed for. Raising the test modes' margin would pad the south inputs again. The figure is positive, and the layout repeats it exactly, but it leaves almost nothing in hand.

``pix_clk`` reaches the registers at 2.58 ns (slow, 0.38 ns skew) and 1.07 ns (fast, 0.14 ns skew), against 2.50 and 1.04 ns for release 1.0, so the chip balances to a 0.08 ns later insertion at the slow corner.

What was not tried
------------------

- A hold repair on the routed database for the one path under 0.03 ns, and flow corners with the sign-off's minimum and maximum RC.

- The port registers of the south inputs are still clocked about 0.15 ns before the reference register at the slow corner and about 0.12 ns after it at the fast corner, so a delay in their clock would buy setup with hold that they do not have. A tree that brings them to the mean at both corners, such as a centre-fed trunk, was not tried.
- No RTL change was needed, so the grade has no patch of its own.
