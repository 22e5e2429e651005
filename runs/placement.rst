Placement runs
==============

The layout flow runs the stock flow's floorplan and placement steps through ``make place``, on the
synthesized netlist, with our own floorplan, grid, scan and repair hooks. Timing below is the placed
design at the slow corner (1.08 V, 125 C) with ideal clocks and estimated wires, against
``constraints/func.sdc`` and ``constraints/bist.sdc``. Hold is listed but not repaired before the
clock tree. Every run used four threads.

Summary
-------

Runs S1 to S7 used a stand-in netlist of our own (the real top's ports and twelve macro wrappers
with filler logic, 24,553 cells and 4,895 flops), made while the units were stubs. It is not in
the repository. Runs R1 to R8 used the real RTL as it was being written.

=====  ==============  ========  =======  =========  =============  ============  ===========================================
Run    Netlist         WNS (ns)  TNS      Hold WNS   Limit misses   Placed area   Decision
=====  ==============  ========  =======  =========  =============  ============  ===========================================
S1     stand-in        -0.201    -1.64    -0.743     not read       not read      remove synthesis buffers before placement
S2     stand-in        -1.467    -12.38   -0.746     777            not read      repair again after legalization
S4     stand-in        -0.155    -1.32    -0.744     655            not read      found the DOUT limit of 6.4e-14 pF
S7     stand-in        -0.145    -0.28    -0.741     98             not read      run-time SRAM views with 0.064 pF
R1     RTL, 28,827     -2.196    -54.91   -0.759     not read       not read      APB read path is combinational (RTL)
R3     RTL, 28,827     -2.125    -62.17   -0.755     not read       not read      capture cones placed whole at DOUT
R5     RTL, 28,827     -2.062    -54.31   -0.754     0              not read      channel regions dropped once cells fixed
R7     RTL, 29,316     -2.081    -56.19   -0.754     0              637,743 um2   Metal5 straps over the logic as well
R8     RTL, 29,316     -2.076    -55.13   -0.755     0              637,684 um2   register the APB response
R9     RTL, 30,441     +0.951    0.00     -0.743     0              not read      target met; NUM_LANES = 6
R10    RTL, 30,483     +0.772    0.00     -0.743     0              not read      commit 3884faf, from a clean clone
=====  ==============  ========  =======  =========  =============  ============  ===========================================

Figures are the ``func`` mode; ``bist`` gave the same WNS, TNS and hold in every run that reported
both. Limit misses are the slew, capacitance and fanout violators at the slow corner.

Run R8
------

Netlist ``build/synth/gavelo_bin.synth.v`` of 13:44 (sha256 ``06c6429341f9eb9a...``), 29,316 cells
with 6,105 registers and 12 macros. R8 differs from R7 only in the Metal5 straps over the logic.

==========================  ==============================================
Item                        Result
==========================  ==============================================
Core                        2,133.60 x 1,334.34 um (1.599:1)
Die                         core plus 30.24 um on every side
Utilization, floorplan      52.98% (613,550 um2 of cells, scan flops in)
Utilization, placed         53.83% at detailed placement
Scan chains                 764, 763, 763, 763, 763, 763, 763, 763 flops
Cells fixed at macro pins   2,746 after the first global placement
Global placement overflow   0.0949
Slew, cap, fanout misses    0
Setup, pix_clk              +0.76 ns (LB4 DOUT[2] to its capture flop)
Setup, asynchronous         +2.86 ns (reset recovery at an LB3 collar flop)
Setup, apb_clk              -2.076 ns, 29 ends in each mode
Hold (ideal clocks)         -0.755 ns
Tool time, all stages       25 s (global placement 10 s, repairs 13 s)
==========================  ==============================================

Every failing end is an APB output. The worst runs from ``apb_paddr[2]`` to ``apb_pslverr``::

    10.000   input external delay (50% of 20 ns)
    10.146   input buffer
    11.333   address decode in u_regs, eleven gates
    11.481   apb_pslverr (out)
     9.400   data required time (20 - 0.6 uncertainty - 10 output delay)

``gb_regs`` drives ``apb_prdata`` and ``apb_pslverr`` from ``apb_paddr`` and ``apb_pwrite`` with
no register between them, so the path has 9.4 ns for a 10 ns input budget and cannot close with
any logic. The fix is in the RTL: register the read data and the error at the end of the APB
setup phase (``psel`` high, ``penable`` low), when the address is already valid. The access phase
then shows them from flops, with no wait state added.

The pixel clock meets by 0.76 ns. Its worst paths are the SRAM read paths, DOUT at about 5.5 ns
after ``A_CLK`` plus a buffer and the hold mux of the capture register's enable. The macro clock branch
planned about 1 ns early will widen these after the tree.

Run R9
------

R9 is the first placement of the complete RTL with the APB response registered (one wait state,
``gb_regs``) and ``NUM_LANES`` = 6, the setting that comes nearest the planned 31,000 cells
(``runs/synthesis.rst``). Flow and settings are those of R8. ``make place`` took 41 s from the RTL,
synthesis included, on four threads.

==========================  ==============================================
Item                        Result
==========================  ==============================================
Netlist                     30,441 cells, 5,701 registers, 12 macros
Core                        2,125.44 x 1,326.78 um, 53.05% at the floorplan
Utilization, placed         54.2% at detailed placement
Scan chains                 eight, 712 or 713 flops each
Setup, func and bist        +0.951 ns, TNS 0 (ideal clocks)
Hold (ideal clocks)         -0.743 ns, not repaired
Slew, cap, fanout misses    0
Placement check             12 macros legal and fixed, every supply pin connected
==========================  ==============================================

The worst setup end is now a reset recovery check at a line-buffer collar flop, behind a chain of
buffers from ``u_pix_reset_sync``; the register-to-register paths have more slack. The APB ends
that failed R1 to R8 by about 2.1 ns now meet.

Run R10
-------

R10 is ``make place`` on a clean clone of commit ``3884faf``, after the staging beat assembly in
the packer was rewritten (30,483 cells at synthesis). The core is 2,125.44 x 1,326.78 um at 53.06%
utilization (54.4% placed), and setup is met in func and bist by +0.772 ns with ideal clocks, TNS
0. Hold reads -0.743 ns with ideal clocks and is left to the clock tree step. ``make place`` took
10 s of wall time on a warm machine with the synthesis result already built by ``make ci``.

Causes and fixes
----------------

- **Setup repair on the unplaced netlist (S1).** The stock floorplan step repaired setup on wire
  load models, reported -64.9 ns on the reset trees, and inserted 857 buffers. We set
  ``REMOVE_ABC_BUFFERS = 1``, so the few synthesis buffers go and repair waits for positions.
- **Long wires after legalization (S2).** Repair ran before detailed placement, and legalization
  then moved cells up to 608 um. A gate behind a capture register drove 146 fF with a 1.88 ns
  slew. Design rules and setup are now repaired again on the legal placement, and the new cells
  are legalized in the same step.
- **Capture registers far from their pins (S2, S3).** Global placement pulled the DOUT capture
  registers toward their loads, leaving DOUT nets of 0.08 to 0.10 pF. Each channel is now a
  region for the cells at its macros' pins (capture cones of up to three gates, and launch
  flops). After the first global placement these cells are moved in front of their pins,
  legalized and fixed.
- **A limit that no net meets (S4, S6).** The SRAM views give A_DOUT a max_capacitance of
  ``6.4e-14`` in a library whose unit is the picofarad. Repair buffered every DOUT pin for
  nothing (S6 reached -1.508 ns). The flow now reads run-time copies with 0.064 pF. Sign-off
  reads the kit's views, so the DOUT pins need a macro pin entry there with the SDC's limit.
- **A chain ending on a synchronizer (R2).** The stitch compared instance names that still held
  the database's escapes, so ``u_regs.u_handshake_sync.stage1[1]`` ended chain 5. The floorplan
  check caught it, and names are now compared without escapes.
- **Buffers in a capture cone (R3).** Timing-driven placement had put a buffer between an ACC1
  DOUT pin and its mux before our cells were moved, and that buffer stayed behind: twelve
  buffers on DOUT[12], -0.65 ns. The whole cone now moves with the pin.
- **Buffers pushed out of a channel (R4).** The legalizer keeps cells that are not region members
  out of a region, so a repair buffer in front of a DOUT pin went 220 um away (-0.04 ns). The
  regions are removed once their cells are fixed (R5: +0.75 ns, no limit misses).
- **A check that stopped early (R6).** On the netlist of 13:39 the floorplan check reported a
  broken chain 4, because it followed at most eight buffers from a flop and repair had built a
  deeper tree on the enable of 48 capture muxes. It now follows whole buffer trees.
- **Metal5 straps over the logic (R7, R8).** With Metal5 straps in the core grid, pdngen took
  Metal5 for the layer above the rails and stopped (PDN-0179), so runs up to R7 had Metal5
  straps over the macros only. In R8 they stand in a second grid of the core domain, one pair
  every twelve rows, each strap between two rails. Timing moved by 5 ps.

Not done or not checked
-----------------------

- Hold is not repaired at placement, and the figures use ideal clocks.
- The grid's static drop was not computed here. The TopMetal2 spacing was measured on the R8
  grid by a scratch script: no line wider than 5 um runs within 5 um of another for over 50 um.
- ``signoff run --early`` was started once on the placed DEF and stopped before it finished, so it
  gave no result.
- The stand-in runs S3, S5 and S6 are covered in the text only. Their figures were S3 -0.403 ns,
  S5 0.000 ns with 608 DOUT misses, S6 -1.508 ns.
