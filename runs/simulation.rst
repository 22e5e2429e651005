Scan shift and reset simulations
================================

Gavelo-BIN has eight scan chains, stitched by location after the first global placement, and two asynchronous resets whose minimum length is four cycles of their own clock. Two short simulations of our own cover what the sign-off command does not check: a shift through every chain of a layout netlist, and a four-state run in which no control output may be unknown after both resets. Both run in the simulator named in ``tools/README.rst``, from an unknown start, with the kit's cell models (timing paths off) and the SRAM models of ``tb/models``, at seed 1 on four threads. The make rules are in ``tools/sim.mk`` and the work folder is ``build/v3``.

Inputs
------

=====================  ==============================================================  ==================
Input                  Origin                                                          sha256, first 16
=====================  ==============================================================  ==================
RTL                    ``design.json`` at commit ``a0b354b``, RTL as in ``c7e8ddf``    not hashed
Synthesized netlist    ``build/synth/gavelo_bin.synth.v`` of that RTL, 14:44           ``32f7a2b9dc859e46``
Placed DEF (early)     ``build/flow/def/3_5_place_dp.def`` of 14:19                    ``dc651e02fd2dff42``
Clock tree DEF         ``build/flow/def/4_1_cts.def`` of 14:45                         ``5f3f76d911307b32``
Routed DEF             ``build/flow/final/gavelo_bin.def`` of 14:50                    ``028cdcac2545e8cc``
=====================  ==============================================================  ==================

The clock tree and routed DEFs come from one run of the layout flow on the synthesized netlist above (its copy in the flow's results has the same hash). That run used the layout scripts of the working tree at the time, not a commit. The early placed DEF comes from an earlier run whose netlist was not recorded. It has the same 5,701 flops, the register count of ``NUM_LANES`` = 6.

Scan shift
----------

``make scan-sim SCAN_DEF=...`` copies the DEF into ``build/v3/scan``, writes it out as a netlist with the flow platform's LEF (``scripts/scan_netlist.tcl``), and traces every chain from ``scan_out[i]`` back to ``scan_in[i]`` through buffers, delay cells, inverters and scan flops (``scripts/scan_chains.py``). The trace hands each chain's length and polarity to the testbench. It fails on a chain that reaches another input, a loop, any other cell in the path, a chain count other than eight, lengths more than one flop apart, or a flop outside the chains that is not a spare cell (``spare_*``). The default DEF is the routed one. Where it is missing, the target fails.

The testbench ``tests/scan/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high, pulses both resets from the pins, and runs ``pix_clk`` at 40 ns. ``apb_clk`` keeps running at 20 ns, so that a register-domain chain left on its own clock in test mode would show. All eight chains shift at once, and each gets three patterns in a row:

- 0011 repeated, as long as the longest chain;
- eight zeros, then a single one at a cycle of its own (chain i at cycle 2i), then zeros;
- a pseudo-random stream of its own, as long as the longest chain.

After rising edge n, ``scan_out[i]`` must show the bit that ``scan_in[i]`` held at edge n - L + 1, where L is the traced length. Every edge from L - 1 to the end is checked, and an X fails. A lost or added flop moves the walking one by a cycle, and crossed chains corrupt about half of the random bits.

===============  ================  ============  =====  ===========  ======
Layout           Chains            Off chain     Edges  Simulation   Result
===============  ================  ============  =====  ===========  ======
Placed, early    5 x 713, 3 x 712  0             2,176  0.8 s        pass
Clock tree       5 x 713, 3 x 712  168 spare     2,176  1.3 s        pass
Routed           5 x 713, 3 x 712  168 spare     2,176  2.5 s        pass
===============  ================  ============  =====  ===========  ======

The clock tree netlist has 1,888 tree buffers and inverters (``clkbuf`` and ``clkload``), and the routed one also has 116,160 fill, decap and antenna cells and 62 delay cells. Every chain came out after exactly its length (``walking one out after 713 edges``) with 1,464 or 1,465 bits checked and none wrong. The whole target took 4.7 s on the routed DEF: 0.3 s for the netlist, 1.4 s for the trace and 2.5 s for the simulation, which includes the compile. On the early placed DEF the trace matched the stitch script's own chain report flop for flop. With zero-delay cell models no bit was lost behind the clock tree.

``make scan-sim-bad`` writes two broken copies of the netlist (``tests/scan/break_chain.py``), traces each for the record, and simulates them with the chains traced from the good one. Both must fail in the simulation itself. The table gives the routed netlist.

======================================================  ==========================================  ===========================================
Fault                                                   Chain trace                                 Shift simulation
======================================================  ==========================================  ===========================================
Scan data of flop 356 of chains 2 and 5 exchanged       Fails (``scan_out[2]`` traces back to       Fails in chains 2 and 5, with 347 bits
                                                        ``scan_in[5]``)                             wrong in each and the walking one after
                                                                                                    719 and 706 edges
Scan enable of flop 356 of chain 3 tied low             Passes                                      Fails in chain 3, with 873 of 1,464 bits
                                                                                                    wrong and no walking one
======================================================  ==========================================  ===========================================

The placed and clock tree netlists gave the same verdicts (1,147 bits wrong for the cut enable on the early placed design).

Reset X check
-------------

``make xcheck`` runs ``tests/xcheck/reset_xcheck_tb.sv`` on the RTL and on a copy of the synthesized netlist. Both clocks run at their functional periods (7.1429 ns and 20 ns, the register clock 3.3 ns late), every input is held at a known value (``m_axis_tready`` high, the rest low, ``test_mode`` and ``scan_en`` low), and both resets are asserted 1 ns in and held for exactly four cycles of their own clock. From the first falling edge of each clock in reset until 2 us, each output is sampled at the falling edge of its clock, 280 times in the pixel domain and 99 times in the register domain. A control output that is X or Z in any sample fails. The two data outputs are only reported.

==================================================  ======================  ======================  ======================
Output                                              RTL                     Synthesized             Routed, stitched
==================================================  ======================  ======================  ======================
``px_ready``, ``m_axis_tvalid``, ``m_axis_tlast``   known                   known                   known
``m_axis_tuser``, ``m_axis_tdest``                  known                   known                   known
``mbist_done``, ``mbist_fail``                      known                   known                   known
``apb_pready``, ``apb_pslverr``, ``irq``            known                   known                   known
``scan_out``                                        known (tied low)        known (tied low)        **unknown**, 6 bits
``m_axis_tdata`` (data)                             unknown, no beat sent   unknown, no beat sent   unknown, no beat sent
``apb_prdata`` (data)                               known                   known                   known
==================================================  ======================  ======================  ======================

In every run ``pix_rst_n`` was released at 29.6 ns and ``apb_rst_n`` at 81.0 ns, and ``px_ready`` rose at 221.4 ns, 27 ``pix_clk`` cycles after release, once the configuration had been loaded. ``m_axis_tdata`` is a register without reset that is written only when a beat leaves, so it stays unknown until the first beat, which the interface allows. The RTL run took 0.06 s and the netlist run 0.14 s, compile included.

``make xcheck-bad`` copies ``rtl/`` into ``build/v3/xcheck/bad``, applies ``tests/cases/xcheck_bad/mbist_done_no_reset.patch`` (the reset of the ``mbist_done`` flop taken out) and runs the RTL again. It must fail on ``mbist_done``, and did::

    mbist_done (control): 280 samples, UNKNOWN in 4 samples in reset and 276 after, last at 1999.8 ns
    XCHECK FAIL: 1 control outputs unknown

Unknown scan_out after layout
-----------------------------

``make xcheck-layout`` runs the same check on the stitched layout netlist, and it fails there::

    scan_out (control): 280 samples, UNKNOWN in 4 samples in reset and 276 after, last at 1999.8 ns
    at the end: scan_out xxxxxx00, m_axis_tdest 00, m_axis_tdata 96 unknown bits, apb_prdata 0 unknown bits

After stitching, each ``scan_out[i]`` is driven by the last flop of its chain through a buffer, also in functional use. Seven of the eight chains of the routed design end on a flop without reset (chain 2 on ``u_linebuf.g_lb[6].u_sram.dout_q[27]``, chain 7 on ``u_packer.bin4_parts[45]``). Such an output is unknown after reset until its flop is first written, and for chains 2 to 7 that did not happen within the 2 us of the run. The early placed design showed the same fault on six chains (all but 0 and 6). Two fixes are possible in the stitch script: end every chain on a flop with a reset, as it already avoids a synchronizer's first stage, or drive ``scan_out`` through a gate that ``test_mode`` enables. Until one of them is in, ``xcheck-layout`` fails and the RTL and synthesized runs do not cover this output.

Not run
-------

- Each reset alone, resets in mid-traffic and resets from a random start state were not run here. The project testbench has reset tests of its own (``+test=resets``, ``+test=reset_sweep``), which this record does not judge.
- Only the shift is simulated, not the capture cycle (``scan_en`` low with ``test_mode`` high).
- The shift runs without delays, so it shows the connections and their order, not setup or hold in shift mode.

Clock gating run
----------------

The testbench run ``+test=clock_gating +seed=7`` checks the macro clock gating rules G1 to G8 of the interface specification at the pins of the twelve SRAM models. The bench already had its twelve runs, so this run took the place of ``+test=blanking`` in ``design.json``. It starts with the blanking run's frames and checks, and the blanking test can still be called on its own. The figures below are from commit ``297666f``.

Each SRAM model counts the rising edges at its A_CLK pin, and those with A_MEN high, in the bench package ``tb/gb_macro_pins.sv``. The sign-off refuses a ``bind`` in the bench as reaching inside the design, so the models report themselves when the bench defines ``GB_MACRO_PINS`` (``design.json``). The scan shift and X check benches build the models without it, and ``make xcheck`` (run in a copy, with its work folder outside the build) still passed on the RTL and the synthesized netlist. Every run checks that ten 256x48 and two 256x64 models registered at time 0. Macros are told apart by their model alone. The bench reads the counts at each falling edge of ``pix_clk``, so every rule sees what each rising edge let through.

The run goes through these steps:

- the blanking run's initial reset and two frames of 12 rows (CTRL 0x7, 256 wide), whose last rows leave in 2,500 cycles of frame blanking;
- drained frames of 8 rows of 128 pixels with committed CTRL 0x7, 0x0, 0x1, 0x3, 0x5 and 0x7 (case ``clock_gating``), with a pixel reset of 8 cycles in the blanking before the 0x3 frame;
- four frames of CTRL 0x5 cut by a BIST entry in the middle of input row 2 or 3, at either cycle parity, with ``mbist_en`` low again after 4 cycles, then one full frame;
- ``test_mode`` and then ``scan_en`` raised a quarter period after a falling edge, 16 edges of shift, both lowered, and both resets held low to the end.

A frame's window runs from the edge that takes its first beat to the next such edge, a pixel reset or the scan shift. A frame has drained at the edge where the last expected beat of each of its planes is accepted, so a 0x0 frame, with no plane, drains at its first beat.

=====  ====================================================================================================
Rule   Check
=====  ====================================================================================================
G1     Every model passes exactly one edge at each ``pix_clk`` edge, from the second edge with ``pix_rst_n``
       low, because a gate's latch may start unknown.
G2     After the release, no model passes an edge from the third ``pix_clk`` edge to the next first beat.
G3     No model passes an edge from the edge that drains a frame to the next first beat.
G4     With BIN2_EN and BIN4_EN off, no model passes an edge in the frame's window, when the frames before it
       had drained.
G5     With BIN4_EN off, the same for the two 256x64 models.
G6     In frames of 8 rows or more, every 256x48 model has edges and accesses when BIN2_EN or BIN4_EN is on,
       and both 256x64 models too when BIN4_EN is on.
G7     In every run, from two edges into the first reset: A_MEN low at the four A_CLK edges before the first
       with A_BIST_EN high, and at every edge with A_BIST_EN high. It stops for the scan shift.
G8     Every model passes one edge at each of the 16 ``pix_clk`` edges of the shift.
=====  ====================================================================================================

G1 to G6 are not checked across the BIST entries, since the specification does not give them there.

Counts per frame
~~~~~~~~~~~~~~~~

The RTL run printed these counts, and all eight gate-level runs printed the same lines.

=====  ====  ====  ==============  ==============  ===============  ===============  ====================
Frame  CTRL  Rows  Edges 256x48    Edges 256x64    Accesses 256x48  Accesses 256x64  Fewest edges, 48/64
=====  ====  ====  ==============  ==============  ===============  ===============  ====================
1      0x7   12    2,518           256             1,856            192              170 / 128
2      0x7   12    2,508           256             1,856            192              171 / 128
3      0x7   8     790             96              608              64               48 / 48
4      0x0   8     0               0               0                0                0 / 0
5      0x1   8     0               0               0                0                0 / 0
6      0x3   8     752             0               576              0                48 / 0
7      0x5   8     622             96              480              64               23 / 48
8      0x7   8     790             96              608              64               48 / 48
=====  ====  ====  ==============  ==============  ===============  ===============  ====================

The blanking windows after frames 1 to 8 lasted 2,454, 2,603, 141, 395, 50, 148, 143 and 50 edges, with no macro edge in any. The resets and the shift gave::

    clock_gating: 20 pix_clk edges in pix_rst_n low: macro edges from the second one 256x48 190 256x64 38
    clock_gating: 2612 pix_clk edges from the release of pix_rst_n to the next first beat: macro edges at the first two 256x48 20 256x64 4, after them 256x48 0 256x64 0
    clock_gating: 8 pix_clk edges in pix_rst_n low: macro edges from the second one 256x48 70 256x64 14
    clock_gating: 142 pix_clk edges from the release of pix_rst_n to the next first beat: macro edges at the first two 256x48 20 256x64 4, after them 256x48 0 256x64 0
    clock_gating: 16 pix_clk edges of scan shift: macro edges 256x48 160 256x64 32

So every macro passed each edge in reset from the second on (19 and 7 edges for each of the ten and the two), both edges after each release, and none after them.

Results on the design
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/gavelo_bin.toml --only design,bench,gatesim,coverage`` on ``297666f`` passed design, bench (16 of 16), coverage (3 of 3, lines 99.58% and branches 99.51%) and gatesim (24 of 24), with the verdict PARTIAL that ``--only`` gives. The clock_gating run passed on the RTL and on the synthesized and routed netlists, from three random starts and from all ones. No rule of G1 to G8 failed on the design.

=======================  =============  ======================  ======================
Runs                     RTL            Synthesized, per start  Routed, per start
=======================  =============  ======================  ======================
All twelve               2.82 s         11.1 to 14.5 s          87.3 to 89.4 s
clock_gating             0.08 s         0.60 to 0.82 s          3.6 to 4.3 s
blanking, replaced       0.08 s         not run                 2.4 s, one start
=======================  =============  ======================  ======================

The RTL total is the ``rtl_simulation_s`` figure of that run, in which coverage ran alongside. A run of design and bench alone on the same commit gave 2.31 s, against 2.06 s for the twelve runs with blanking on ``33c15e7``. The routed netlist takes over the bench's 40 s per start, mainly in ``apb`` (58 s) and ``reset_sweep`` (13 s). That was so before this run, which adds 1.2 to 1.9 s per start to it.

Mutants
~~~~~~~

Each mutant was made in a scratch copy of ``297666f`` outside the worktree. The RTL runs are ``signoff run ... --only design,bench`` in the copy. For the gate level we synthesized each copy (``make synth`` into its own build folder, about 5 s) and ran ``signoff run ... --only gatesim`` in the copy with the run list cut to the clock_gating run, so the netlist was flattened, built and run as in the sign-off. Only the synthesized netlist was made, so gatesim's routed item could not run there.

======  ==================================================  ==========================  ==========================
Mutant  Change                                              RTL                         Synthesized netlist
======  ==================================================  ==========================  ==========================
14      ``rtl/gavelo_bin.sv`` line 222, the line buffer's   fails, G3 and G4            fails from every start,
        ``.enable (1'b1)``                                                              same lines
15      ``rtl/gb_acc4.sv`` line 111,                        fails, G2, G3, G4, G5 and   fails from every start,
        ``.test_enable (i == 1 ? ~scan_en : scan_en)``      G8 (16 errors)              same lines
9       ``rtl/gb_acc4.sv`` line 123,                        fails, G7                   fails from every start,
        ``.bist_hold (i == 1 ? 1'b0 : bist.hold)``                                      same line
======  ==================================================  ==========================  ==========================

Mutant 9 is the change as the mutant check states it (``~bist_hold`` stuck at 1 in ACC1's ``macro_men``), made at ACC1's instance, since both accumulators share the wrapper. In all three the other eleven runs passed, so only the clock_gating run catches them. The first lines of the RTL logs::

    mutant 14
    ERROR at 96810 ns: G3: gavelo_bin_tb.dut.u_linebuf.g_lb[0].u_sram.u_macro passed a clock edge 3 pix_clk edges after the edge that drained frame 4 (CTRL 0x0)
    ERROR at 99609 ns: G4: frame 4 with BIN2_EN and BIN4_EN off passed macro clock edges 256x48 576 256x64 0
    ERROR at 101823 ns: G4: frame 5 with BIN2_EN and BIN4_EN off passed macro clock edges 256x48 576 256x64 0

    mutant 15
    ERROR at 164 ns: G2: gavelo_bin_tb.dut.u_acc4.g_acc[1].u_sram.u_macro passed a clock edge at pix_clk edge 3 after the release of pix_rst_n, before a first beat
    ERROR at 38360 ns: G3: gavelo_bin_tb.dut.u_acc4.g_acc[1].u_sram.u_macro passed a clock edge 0 pix_clk edges after the edge that drained frame 1 (CTRL 0x7)
    ERROR at 99609 ns: G5: frame 4 with BIN4_EN off passed 395 clock edges to the 256x64 macros
    ERROR at 118629 ns: G8: gavelo_bin_tb.dut.u_acc4.g_acc[1].u_sram.u_macro passed 0 clock edges at pix_clk edge 1 of scan shift, expected 1

    mutant 9
    ERROR at 116000 ns: G7: gavelo_bin_tb.dut.u_acc4.g_acc[1].u_sram.u_macro (256x64) sampled A_MEN high 4 A_CLK edges before it first sampled A_BIST_EN high

The netlist runs gave the same lines at the same times, with the flattened names (``dut.u_u_acc4``). Mutant 9 is caught by the fourth BIST entry alone, in row 3 at odd parity, where ACC1 takes its updates. The entries in row 2 fall among ACC0's updates, whose wrapper is unchanged.

The three were survivors of the sign-off's mutant check (``runs/mutants.rst``). ``signoff run ... --only mutants`` on ``297666f`` drew the same mutants and now passes, with 28 of 30 caught (bar 26) and 18 of 20 in control logic (bar 14). Mutants 9, 14 and 15 fail the clock_gating run there, and 3, 11, 98 and 99 remain survivors. The check notes that nothing fails under the pending row ``gavelo_bin:mutants:all`` any more. That row, ``runs/mutants.rst`` and release 1.1's own row were not changed here.

Not run
~~~~~~~

- No mutant was placed and routed, so the mutants ran on the synthesized netlist only.
- G1 is not checked at the first edge after ``pix_rst_n`` falls, and G3 to G6 not across BIST.
- After the shift the run checks nothing more, since in a netlist the shift scrambles every flop.

Both configurations were then run with ``--only design,bench,gatesim,coverage,mutants`` on commit ``481e30a``, whose release 1.1 patch was regenerated on this bench. All five checks passed for each, and the clock_gating run passed on 1.1's patched RTL and on its resynthesized and ECO netlists too (``runs/mutants.rst``).

Clock gates close
-----------------

``make gate-closing`` runs every one of the bench's twelve runs that a design description lists, in the simulator with four states (``tools/sim.mk``), with ``tests/gating/gate_monitor.sv`` bound into each ``gb_clock_gate``. The monitor counts the rising clock edges at which the gate is closed (enable and test enable low) and open, and ``scripts/check_gate_closing.py`` wants every run to end in the bench's pass, every gate reported in every run, and each gate closed at some edge and open at another. It checks that a gate closes, not when. In the working tree at commit ``9d0ca15``, each target in about 8 s:

===============================  =====  =====================  ==========================================
Design                           Gates  Result                 Least closed share over all runs
===============================  =====  =====================  ==========================================
1.0 (``make gate-closing``)      12     GATE CLOSING PASS      0.84, ``u_packer.u_full_gate``
1.1, 2.0's RTL (``make           12     GATE CLOSING PASS      0.82, ``u_packer.u_full_gate``
eco-gate-closing``)
2.1 (``make lp-gate-closing``)   95     GATE CLOSING PASS      0.59, ``u_linebuf.u_stage1_gate``
===============================  =====  =====================  ==========================================

No edge had an unknown enable in any run. The full-resolution gate is the busiest of 1.0's: closed on 10% of the workload run's edges. ``make gate-closing-bad`` holds that gate open in a copy of 1.0's RTL (``tests/cases/gate_closing_bad/full_gate_on.patch``, mutant 99 of 1.0's control draw, which survives the locked bench): the bench still passes every run, and the check fails with ``GATE CLOSING FAIL: u_packer.u_full_gate never closes`` and no other line. All four targets run in CI.

BIST exit before done, release 2.2
----------------------------------

``make r22-late-exit`` runs the ``bist_late_exit`` test of release 2.2's bench (``eco/release_2_2.patch``) with ``+sram_fault=all`` at 6.25 ns, on release 2.2's RTL and on release 2.1's, in the simulator with four states. In the working tree at commit ``e4719e6`` it took 1.5 s a run. On 2.2's RTL the test measured 5,145 edges from ``mbist_en`` to ``mbist_done``, saw the exits 1 and 2 cycles early complete the test and the exits 3 to 12 cycles early end before ``mbist_done``, and gave BENCH PASS. On 2.1's RTL it gave BENCH FAIL with one error for each exit 3 to 10 cycles early::

    ERROR at 19593 ns: exit 5 cycles before mbist_done: mbist_done 0, mbist_fail 1, BIST_FAIL_MAP fff, STATUS[4:2] 100, expected 0 0 000 000

The target fails unless the first run passes and the second fails with that exit's error. The bench prints its times through ``%t`` after a division by 1000, so the figure in these lines is not in ns. The sign-off's bench runs the same test after ``bist_fault`` with ``+sram_fault=mixed`` (run M3).
