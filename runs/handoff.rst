Hand-off views, runs H1 to H7
=============================

``make handoff`` wrote the hand-off views of layout L10 (``runs/layout.rst``) into
``build/handoff/``, from the final database ``6_final.odb`` and from the folder of sign-off pass
3 (``runs/signoff_pass3.rst``), whose extraction and drop report it copies. The manifest shows
that the sign-off run read the routed DEF ``495fb99323b4c0be`` and the filled GDS
``e588d6333a69ec44`` that are handed off. The run took 14 s on four threads. Neither the layout
nor the sign-off was run again.

Files
-----

===============================  ===========  =====================================================
File                             Size         Made by
===============================  ===========  =====================================================
``gavelo_bin.gds``               105,931,002  copy of the filled GDS
``gavelo_bin.lef``               149,808      ``write_abstract_lef -bloat_occupied_layers``
``gavelo_bin_slow.lib``          801,162      ``write_timing_model``, func mode, slow corner alone
``gavelo_bin_fast.lib``          798,983      ``write_timing_model``, func mode, fast corner alone
``gavelo_bin.v``                 6,686,640    copy of the final netlist
``gavelo_bin_slow.spef``         46,811,626   copy of the sign-off extraction at the slow corner
``gavelo_bin_fast.spef``         46,811,626   copy of the sign-off extraction at the fast corner
``gavelo_bin_MODE.sdc``          109,857 to   ``write_sdc`` after each mode's constraints
                                 111,286
``gavelo_bin_spares.txt``        99,258       spare-cell map, one line a cell
``gavelo_bin_spare_groups.txt``  2,263        spare groups and their centres
``gavelo_bin_ir_drop.txt``       306          ``scripts/measure_ir_drop.py`` on the sign-off report
``gavelo_bin_manifest.txt``      3,469        sha256 and source of each file
===============================  ===========  =====================================================

Abstract
--------

The LEF has 263 pins: the 261 ports of the netlist, each with its antenna areas, and VDD and
VSS with ten TopMetal2 taps each. Every layer from Metal1 to TopMetal2 is obstructed over the
whole die. The macro is 2,185.92 x 1,387.26 um, equal to the bounding box of the GDS top cell
``gavelo_bin``. The pin spans, read from the LEF, are these:

=====  =============  ======  ========================
Edge   Pins           Layer   Span (um)
=====  =============  ======  ========================
South  54             Metal2  x = 942.24 to 1,293.60
North  102            Metal2  x = 1,241.76 to 1,486.56
West   105            Metal3  y = 730.38 to 994.98
=====  =============  ======  ========================

Timing views
------------

Each view was written in a session of its own, with that corner's Liberty (the standard cells
at 1.32 V and -40 C and the SRAMs at 1.32 V and -55 C for the fast view) and that corner's
sign-off SPEF, from ``constraints/func.sdc`` with ``timing_view`` set, so that no input has a
driving cell. Both views have the 261 ports with their directions and the supplies as pg pins.
139 outputs have a clock-to-output arc; the eight ``scan_out`` ports are held at 0 by
``test_mode`` in func mode and have none. The fast view's clock-to-output is 0.40 to 0.41 times
the slow one's at every output. The figures are the first table entry (no input slew, the
least load), the later of rise and fall:

=====================  ==========  ==========
Output                 Slow (ns)   Fast (ns)
=====================  ==========  ==========
``px_ready``           3.221       1.324
``m_axis_tvalid``      3.313       1.338
``m_axis_tdata[0]``    3.284       1.326
``apb_prdata[0]``      1.743       0.697
``irq``                1.578       0.640
``mbist_done``         3.660       1.462
=====================  ==========  ==========

The models' clock tree arcs, from the port to the registers, rising edge without input slew:

===========  ===========  ===========  ===========  ===========
Clock        Slow, min    Slow, max    Fast, min    Fast, max
===========  ===========  ===========  ===========  ===========
``pix_clk``  1.024        2.548        0.437        1.066
``apb_clk``  0.829        0.888        0.356        0.371
===========  ===========  ===========  ===========  ===========

The minimum of ``pix_clk`` is the earliest SRAM clock pin, which the slow session times at 0.973
to 1.075 ns (early and late), since the macro branch is planned about 1 ns ahead of the registers.
For comparison, the mean register arrivals that sign-off pass 3 measured in func mode (the
``clock_arrival`` figures of its report) are these:

===========  ===========  ===========  ===========
Clock        Slow (ns)    Typical      Fast
===========  ===========  ===========  ===========
``pix_clk``  2.443        1.525        1.025
``apb_clk``  0.899        0.565        0.380
===========  ===========  ===========  ===========

Both sessions warned once::

    [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

The exceptions with ``-to`` are the bounds and hold cuts between ``pix_clk`` and ``apb_clk``.
In func mode no path from an input or to an output runs between the two clocks (``report_checks``
from the inputs of each clock to the other clock, and from each clock to the outputs of the
other, found none), so the models lose nothing by them.

Constraints
-----------

Each mode's SDC was written after reading its constraints on the final database with the slow
Liberty and SPEF, and read back on the handed-off netlist by ``scripts/check_constraints.tcl``,
which fails on any warning, an unconstrained endpoint or an input that no constraint bounds.
All four passed. The port delays keep their reference registers (``-reference_pin``); func and
bist count from ``u_packer.bin4_parts[64]`` on ``pix_clk`` and ``u_regs.u_frame_count_sync.q[8]``
on ``apb_clk``, shift and capture from ``u_packer.fifo_data[586]``. func and bist carry the six
exceptions of ``constraints/crossings.sdc``, shift and capture none.

Checks
------

``scripts/check_views.py`` passed: the LEF pins equal the netlist's ports plus VDD and VSS, with
the directions of the netlist and every signal pin within Metal1 to Metal5, and both views
have every port with its direction. ``make check-views-bad`` failed the case
``tests/cases/views_bad`` (a fast view with the slow view's delays) with exit 1, and its view cut
off inside the cell with exit 2, as it must.

The spare-cell map was measured again on the routed DEF, into a separate file, and equals the
handed-off one: 84 groups, 1,344 cells, 3.76% of the cell area, farthest cell 99.9 um from a group.

Run H2
------

H2 is the hand-off step of sign-off pass 4 (``runs/signoff_pass4.rst``), the first ``make
signoff`` from a clean checkout, on layout L12. Its manifest names the routed DEF
``c4fefd10819a800a`` and the filled GDS ``d54fe5a88f8c8d50`` that the sign-off read. The view
check passed::

    netlist: 261 ports (114 inputs, 147 outputs)
    LEF: 263 pins, 2 of them supplies
    slow view gavelo_bin_slow: 261 pins, 139 outputs with clock-to-output arcs
    fast view gavelo_bin_fast: 261 pins, 139 outputs with clock-to-output arcs
    clock-to-output of m_axis_tvalid: 4.141 ns slow, 1.616 ns fast; 139 of 139 outputs at most 0.8 times slow
    VIEWS PASS

The LEF is 146,187 bytes, the slow and fast Liberty 790,885 and 807,252, each SPEF
47,071,009 and the GDS 105,892,660. The supply pins are now the L12 taps, TopMetal2 wires from
the die edge across each ring, so both rails can be reached from outside the die
(``doc/integration.rst``). The drop report gives 0.284% on VDD and 0.215% on VSS at 1.25 times
the workload power.

Not done or not checked
-----------------------

- H1 and H2 compared no view with flat timing, and no chip-level placement or routing read
  their abstract. H3 does both.
- No typical-corner view was written.
- The written SDCs hold the constraints without their comments. The reasons of the exceptions
  stand in ``constraints/crossings.sdc``.
- In H1 the VSS taps lay on the inner ring, 5 um inside the VDD ring, and could not be reached
  from outside the die. Layout L12 runs every tap out to the die edge (``runs/layout.rst``).

Run H3
------

H3 is the hand-off step of sign-off pass 5 (``runs/signoff_pass5.rst``), a ``make signoff``
from a clean checkout of commit ``e5b5c61``, on layout L13, and it holds the views of release
1.0. The step took under a minute. Its manifest names the routed DEF ``55186d49b6a24192`` and
the filled GDS ``f34ff187be78b5b7`` that the sign-off read.

=================================  ===========  =================================================
File                               Size         Made by
=================================  ===========  =================================================
``gavelo_bin.gds``                 106,945,362  copy of the filled GDS
``gavelo_bin.lef``                 136,885      ``write_abstract_lef -bloat_occupied_layers``
``gavelo_bin_func_slow.lib``       807,121      model, func, slow corner alone, corrected
``gavelo_bin_func_fast.lib``       818,415      model, func, fast corner alone, corrected
``gavelo_bin_shift_slow.lib``      820,256      model, shift (and capture), slow corner alone
``gavelo_bin_shift_fast.lib``      830,157      model, shift (and capture), fast corner alone
``gavelo_bin.v``                   6,626,635    copy of the final netlist
``gavelo_bin_slow.spef``,          46,089,867   copies of the sign-off extraction
``gavelo_bin_fast.spef``           each
``gavelo_bin_MODE.sdc``            110,282 to   ``write_sdc`` after each mode's constraints
                                   115,017
``gavelo_bin_spares.txt``          100,449      spare-cell map, 1,360 cells in 85 groups
``gavelo_bin_ir_drop.txt``         306          drop per rail from the sign-off report
=================================  ===========  =================================================

Every check of the step passed: the four SDCs read back with no warning, ``VIEWS PASS``,
``MODELS PASS: 6 models within the tolerance of flat timing`` and ``HOST READ PASS`` for each of
the four models.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-models`` timed the same arcs flat on the final database with each corner's
sign-off extraction and each mode's constraints, read as the models are written, and held
every model arc to them within 20 ps. The worst differences, model less flat:

=======  =========  ===================================  ==========================================
Corner   Model      Worst arc                            Next kind
=======  =========  ===================================  ==========================================
slow     func       +11.70 ps, setup ``apb_paddr[1]``    +5.06 ps, clock-to-output ``m_axis_tdata[36]``
slow     shift      +11.70 ps, setup ``apb_paddr[1]``    +6.97 ps, clock-to-output ``apb_prdata[23]``
slow     capture    +11.70 ps, setup ``apb_paddr[1]``    +6.89 ps, clock-to-output ``apb_prdata[23]``
fast     func       +6.34 ps, setup ``apb_paddr[1]``     +1.24 ps, clock-to-output ``m_axis_tdata[56]``
fast     shift      +6.34 ps, setup ``apb_paddr[1]``     +2.06 ps, clock-to-output ``apb_prdata[4]``
fast     capture    +6.34 ps, setup ``apb_paddr[1]``     +2.05 ps, clock-to-output ``apb_prdata[4]``
=======  =========  ===================================  ==========================================

The capture rows hold the shift models to capture's flat timing.

Hold, clock tree, pulse width and period arcs agree within 0.03 ps. The setup arc of a port
takes the latest data over all of the port's registers against their earliest clock, where
flat timing takes the worst register, so the model is the safer of the two. Twenty bounds of
``apb_rst_n``, ``pix_rst_n`` and ``mbist_en`` that ignore clock latency have no model arc and are
listed as such (``build/handoff_logs/compare_models.log``). The comparison is made at zero input
transition and the constraints' 10 fF load only.

Corner views
~~~~~~~~~~~~

The two SPEF copies have the same size, 46,089,867 bytes, and different sums (``018a6cd965371060``
slow, ``32b18574197abb3b`` fast). The sign-off extracts once and writes each corner with its own
capacitance unit, ``*C_UNIT 1.12 PF`` at the slow corner and ``*C_UNIT 0.88 PF`` at the fast
corner, and the files differ in that line alone. So each copy is its own corner's file, as
``check_views.py`` now prints, and it fails if the two have the same content. Three nets:

=============================  ==================  ====================  ====================  ===========
Net                            Total C, file unit  Slow (pF)             Fast (pF)             First R
=============================  ==================  ====================  ====================  ===========
``px_ready``                   0.0265507           0.02974               0.02336               31.08 ohm
``m_axis_tvalid``              0.00254677          0.00285               0.00224               33.58 ohm
``clknet_leaf_224_pix_clk``    0.00520075          0.00582               0.00458               40.00 ohm
=============================  ==================  ====================  ====================  ===========

The wire resistance is the same at both corners. That is the sign-off's extraction, and the
fast corner's wires are therefore no faster than nominal.

Chip-level read
~~~~~~~~~~~~~~~

``make host-read`` placed the abstract in a host die of 2,362.56 x 1,537.2 um at (80.64, 80.64)
um, routed all 261 signal pins to the host's edge (105 west, 102 north, 54 south) with no
routing violation, and landed TopMetal2 straps of the host's grid on all twenty taps, each on
its own net. The host's antenna repair found five nets over the ratio and routed them again
on other layers. Each model then timed one path into and one out of the block (slacks in
``doc/integration.rst``), and every path met. ``make check-host-bad`` shows the read failing on a
buried pin, a shifted tap, a model without a setup or a clock-to-output arc, and a model cut off
inside its cell.

Runs H4 and H5
--------------

H4 and H5 are the hand-off steps of sign-off pass 6 (``runs/signoff_pass6.rst``), one ``make signoff`` from a clean checkout of commit ``e759d81``. H4 wrote the views of release 1.0 (layout L13) into ``build/handoff/`` from 1.0's sign-off folder, and H5 those of release 1.1 (the metal-only change E1, ``runs/eco1.rst``) into ``build/handoff_eco1/`` from 1.1's. Each manifest names the routed DEF and filled GDS that its sign-off read, and every check of both steps passed: four SDCs read back with no warning, ``VIEWS PASS``, ``MODELS PASS`` and ``HOST READ PASS`` for each of the four models.

The manifest now sums and counts each SPEF without its ``*DATE`` line, marked ``less *DATE``, and the fill writes the GDS with zero time stamps, so a rebuild of one commit gives the same sums. H4's views equal H3's but for those two kinds of file.

=================================  ====================  ====================  ===========  ===========
File                               1.0 (H4)              1.1 (H5)              1.0 bytes    1.1 bytes
=================================  ====================  ====================  ===========  ===========
``gavelo_bin.gds``                 ``e53734c5a3001828``  ``61f3407c24baaa58``  106,945,362  106,937,868
``gavelo_bin.lef``                 ``5e94dea1e12f1926``  ``5e94dea1e12f1926``  136,885      136,885
``gavelo_bin_func_slow.lib``       ``cab62bc1e216b521``  ``e480c023bd8f71f0``  807,121      807,138
``gavelo_bin_func_fast.lib``       ``2e486d1142866a43``  ``477a66a6e930a5ec``  818,415      818,419
``gavelo_bin_shift_slow.lib``      ``ee77296ad00454a1``  ``ffdd7cf17fb002db``  820,256      820,294
``gavelo_bin_shift_fast.lib``      ``bfb3dbac040cf9df``  ``96027012dea02833``  830,157      829,853
``gavelo_bin.v``                   ``7175907577bde7ae``  ``56e8da96d1a97fa4``  6,626,635    6,627,165
``gavelo_bin_slow.spef``           ``eac8454e9dc73ba3``  ``09006771c7d81c53``  46,089,825   46,111,012
``gavelo_bin_fast.spef``           ``e39c1eadb2750f4e``  ``1d625cbef23c1388``  46,089,825   46,111,012
``gavelo_bin_func.sdc``            ``9453ddd55b7b9239``  ``4edd9794c4e9da0a``  110,309      109,489
``gavelo_bin_shift.sdc``           ``2b10020e4b8c0ff8``  ``c23b529cce279efc``  115,017      109,857
``gavelo_bin_bist.sdc``            ``69198e7ff69e822b``  ``2721d53f15105a13``  110,282      109,462
``gavelo_bin_capture.sdc``         ``d2b5e73fed01f728``  ``f30f496e9eb05c67``  115,017      109,857
``gavelo_bin_spares.txt``          ``9b30b3fb9fabdd12``  ``f067a60d081fc622``  100,449      100,454
``gavelo_bin_spare_groups.txt``    ``13d3990c99b6fe0b``  ``13d3990c99b6fe0b``  2,290        2,290
``gavelo_bin_ir_drop.txt``         ``1a0b8dff49944d95``  ``7eda7020174a97e4``  306          311
=================================  ====================  ====================  ===========  ===========

The SPEF sums and sizes leave out the ``*DATE`` line. The abstract of 1.1 is the abstract of 1.0, byte for byte, since the change moved no pin, obstruction or outline. The SDCs of 1.1 name another register clock pin near the mean arrival as the reference pin of the port delays (``u_packer.fifo_data[620]$_DFFE_PP_/CLK`` in shift, for ``u_linebuf.g_lb[5].u_collar.fail$_DFFE_PN0P_/CLK``), and are otherwise the same commands. The drop reports differ in the sign-off folder that their first line names, and give the same figures.

Models against flat timing, worst difference (model less flat) over every arc:

=======  ===========================  ===========================
Corner   1.0 (H4)                     1.1 (H5)
=======  ===========================  ===========================
slow     +11.70 ps, ``apb_paddr[1]``  +11.20 ps, ``apb_paddr[1]``
fast     +6.34 ps, ``apb_paddr[1]``   +5.98 ps, ``apb_paddr[1]``
=======  ===========================  ===========================

In both, the worst is a setup arc and the model is the pessimistic side. Clock-to-output, hold, clock tree, pulse width and period arcs gave the figures of H3 to 0.01 ps. The chip-level read of 1.1 routed all 261 pins and met all twenty taps, and its timed paths gave the slacks of 1.0 (``doc/integration.rst``).

Runs H6 and H7
--------------

Sign-off pass 7 (``runs/signoff_pass7.rst``), a clean ``make signoff`` of commit ``6386162``, wrote the views of 1.0 (H6) and 1.1 (H7) again. Every file in both manifests has the sum of H4 and H5 above, the models against flat timing gave the same worst differences (+11.70 and +6.34 ps for 1.0, +11.20 and +5.98 ps for 1.1), and the constraint read-back, view checks and host read passed for both.

Run H8, release 2.0
-------------------

The views of the 160 MHz grade were written in sign-off pass 8 (``runs/signoff_pass8.rst``) and again by ``make handoff-grade`` on the same build from commit ``128661b``, after the scan trace was mended. The manifest gives the sums of the README. Beside 1.0's views it holds ``gavelo_bin_spare_clocks.txt``, the clock net of every spare flop.

=======  ======================================  ======================================
Corner   Models against flat, worst difference   Host read, func
=======  ======================================  ======================================
slow     +13.79 ps, setup, ``apb_pwdata[14]``    ``px_valid`` in: setup +0.330, hold +0.586 ns
fast     +8.79 ps, setup, ``apb_pwdata[5]``      ``m_axis_tvalid`` out: setup +2.615, hold +0.032 ns
=======  ======================================  ======================================

As for 1.0 and 1.1, the worst model arc is a setup arc and the model is the pessimistic side. The host read routed all 261 pins and met all twenty taps. The abstract equals 1.0's in size, pins, layers and rectangles (``make compare-abstract``: 263 pins, 20 tap shapes); its antenna areas differ.

Run H9, release 2.1
-------------------

The views of release 2.1 were written by ``make handoff-lp`` from commit ``21ecd69`` on layout L5 and its whole sign-off S2 in the working tree (``runs/lowpower_21.rst``). The manifest gives the sums of the README. Its spare clock map has a column that says how each spare flop is brought into use, since the 170 on ``pix_clk`` have their clock pins tied low. The first attempt stopped at the read-back of the mode SDCs, which listed those 170 clock pins as registers without a clock; the constraint check now accepts a clock pin that a tie cell drives.

=======  ======================================  ======================================
Corner   Models against flat, worst difference   Host read, func
=======  ======================================  ======================================
slow     +10.96 ps, setup, ``apb_pwdata[29]``    ``px_valid`` in: setup +0.359, hold +0.609 ns
fast     +8.50 ps, setup, ``apb_pwdata[31]``     ``m_axis_tvalid`` out: setup +2.605, hold +0.055 ns
=======  ======================================  ======================================

The worst model arcs end at the snapshot gate's enable, now a gating check behind the APB write decode, and the model is the pessimistic side. The host read met all twenty taps. The abstract equals 1.0's in size, pins, layers and rectangles (``make compare-abstract-lp``: 263 pins, 20 tap shapes).

Run H10, all four releases in pass 10
-------------------------------------

Sign-off pass 10 (``runs/signoff_pass10.rst``), from a clean checkout of ``7a261b1``, wrote the views of all four releases with ``make handoff``, ``make handoff-eco``, ``make handoff-grade`` and ``make handoff-lp``. Each manifest equals the README's table file for file: 16 files of 1.0 and 16 of 1.1 as in H4 and H5, 17 of 2.0 as in H8 and 17 of 2.1 as in H9. In each of the four, the views check, the models against flat timing and the host read passed (VIEWS PASS, MODELS PASS and HOST READ PASS in the pass's log), and the abstracts of 2.0 and 2.1 equal 1.0's (263 pins, 20 taps). Since every file is the same, the model differences and host-read slacks are those of H4, H5, H8 and H9.

Run H11, release 2.2
--------------------

The views of release 2.2 were written by ``make handoff-r22`` in the working tree at commit ``98d5a20``, on layout M1 and its whole sign-off M3 (``runs/release_22.rst``), in 56 s. The manifest gives the sums of the README: 17 files, with the spare clock map of release 2.1's kind. VIEWS PASS, MODELS PASS (6 models within the tolerance of flat timing) and HOST READ PASS, with all twenty taps reached.

=======  ======================================  ======================================
Corner   Models against flat, worst difference   Host read, func
=======  ======================================  ======================================
slow     +8.59 ps, setup, ``apb_paddr[1]``       ``px_valid`` in: setup +0.296, hold +0.653 ns
fast     +6.47 ps, setup, ``apb_pwdata[7]``      ``m_axis_tvalid`` out: setup +2.630, hold +0.036 ns
=======  ======================================  ======================================

As for release 2.1, the worst model arcs end at the snapshot gate's enable, and the model is the pessimistic side. The abstract comparison with 1.0's needs release 1.0's abstract, which the working tree did not hold. Sign-off pass 11 ran it (``make compare-abstract-r22``: ABSTRACT MATCH, 263 pins, 20 tap shapes) and wrote the 17 views again with H11's sums (``runs/signoff_pass11.rst``).
