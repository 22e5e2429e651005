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
