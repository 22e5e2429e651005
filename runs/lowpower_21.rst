Low-power grade, release 2.1
============================

These runs took release 2.1 from the patched RTL to a layout that the sign-off passes. Every layout ran from a clean folder of its own on four threads and eight for detailed routing, from the synthesized netlist of its RTL: ``f1198348f34880a5`` up to L3 and ``57a20c674716e726`` from L4 on, after the RTL fix of S1. Sign-off figures come from ``signoff run signoff/gavelo_bin_160mhz_lp.toml --only power,slack,clocks`` on each layout unless the row says otherwise. Setup is func at the slow corner and hold the least over every mode at the fast corner.

RTL and function
----------------

The patch adds 83 gates (``eco/release_2_1.patch``). The locked testbench passed all 16 runs on the patched RTL at the first try but one: ``apb`` read the four WEIGHT registers as zero after power-up. Their gates were closed in reset, and Verilator, which has no X, applies an asynchronous reset only at an edge of the reset or the clock, and the power-up reset has no edge. The gates of banks with an asynchronous reset now open in reset, as the macro gates already did. After that the bench passed all 16 runs, and the four-state reset check passed on the RTL and the synthesized netlist (``make lp-xcheck``). Synthesis at the highest effort gave 5,701 registers, as in release 2.0, and 95 clock gates, the 83 new ones among them.

First layout (L1)
-----------------

Release 2.0's flow settings, with the new RTL: 35.89 mW, setup +0.193 ns, hold +0.016 ns at sign-off. The power goal was met by far, but three targets were not:

- ``pix_clk``'s mean insertion delay was 2.801 ns at the slow corner, 0.224 ns longer than release 2.0's 2.577 ns, against a window of 0.15 ns. The tree builder balanced every branch to the gated ones, which carry the gate's stage and a subtree below it.
- The south inputs were the worst class at +0.193 ns (``px_sof`` to ``u_ingress.beat_sof``), below 0.2 ns, with 0.157 ns of hold on the same path. The flow had seen +0.248 ns and repaired nothing there.
- Four port paths had less than 0.05 ns of hold (+0.046 ns at the least, ``scan_in[4]`` to ``u_window.job_weights[34]``). The flow had repaired them to its 0.05 ns margin on its own wire values.

Spare flops (C1)
----------------

Both ways of taking the 170 ``pix_clk`` spare flops off the tree were built to the clock tree from the same placement, and ``flow/report_clock_power.tcl`` gave the clock classes at the typical corner with the timer's default activity:

==============================  ============  ===========  ===========  ============
Spare flops                     Tree buffers  Tree, mW     Spares, mW   Gates, mW
==============================  ============  ===========  ===========  ============
clock pins tied low             1,963         11.26        0.07         0.57
behind the group's clock gate   2,354         12.01        0.72         0.56
==============================  ============  ===========  ===========  ============

Behind their gates the spare flops still took a subtree each, and the 85 gates sat on the live tree. The tied pins won by 1.4 mW and are release 2.1's choice.

Wire values and tree spacing (C2, L2)
-------------------------------------

The sign-off extracts one SPEF for all corners and reads it with a capacitance unit of 1.12 pF at the slow corner and 0.88 pF at the fast one, while the flow estimated wires with the platform's values, which put the data nets' total capacitance 20% and their resistance 38% below the extraction's. ``scripts/fit_layer_rc.py`` fitted per-layer values to release 2.0's routed DEF and sign-off SPEFs by least squares over 36,859 data nets. The fit gives the total capacitance within 1.6% and the total resistance within 0.04%, and nets of 50 um or more within 0.4% in resistance at the 5th and 95th percentiles, while capacitance spreads from 0.76 to 1.52 times per net, since a per-layer value cannot follow coupling. With these values the flow's setup and hold track the sign-off's, so its margins were set to 0.23 ns and 0.065 ns.

The tree's buffer spacing was set by the tree builder's option, which replaces the flow's own variable (an attempt through ``CTS_BUF_DISTANCE`` changed nothing, since the tool settings give the option list in full). At the clock-tree stage:

=========  ============  ===========  =================  ========  ==========
Spacing    Tree buffers  Path depth   Latency, ns        Skew, ps  Tree, mW
=========  ============  ===========  =================  ========  ==========
100 um     2,065         28 to 33     2.551 to 2.703     152       11.53
150 um     2,065         28 to 33     2.551 to 2.703     152       not run
200 um     1,816         20 to 23     2.091 to 2.202     111       10.78
300 um     1,644         18 to 20     1.983 to 2.077     95        11.05
=========  ============  ===========  =================  ========  ==========

Letting the tree builder copy the clock gates changed nothing at 100 or 200 um. Taken through routing and the sign-off:

=======  =================================  ========  ========  ========  =========  ================
Run      Change                             Power     Setup     Hold      Insertion  Port paths
=======  =================================  ========  ========  ========  =========  ================
L2a      fitted wires, margins, 100 um      36.16 mW  +0.381    +0.043    2.507 ns   +0.042 hold
L2b      as L2a, 200 um                     35.72 mW  +0.389    +0.005    2.091 ns   +0.053
L2c      as L2a, 300 um                     35.96 mW  +0.422    +0.059    2.023 ns   +0.058
=======  =================================  ========  ========  ========  =========  ================

With the fitted wires alone (L2a) the tree came out 0.29 ns shorter than in L1, within the window, but 50 port paths, counted over modes, kept less than 0.05 ns of hold (+0.042 ns at the least). L2b and L2c missed the macro clock lead by 11 and 12 ps. L2c met every other target. Its chains to the macro gates, ``sg13g2_buf_8`` every 300 um, were sized for release 2.0's longer tree, and the far macros' gates came 0.28 ns later than planned, so the staging macros' clock led the registers' mean by 0.698 ns against the 0.71 ns that their DIN hold needs.

Macro clock chains (L3)
-----------------------

=======  ====================================  ========  ========  ========  =========  ===================  ======================
Run      Chains                                Power     Setup     Hold      Insertion  Macro lead           Port paths
=======  ====================================  ========  ========  ========  =========  ===================  ======================
L3a      ``sg13g2_buf_16`` every 600 um        35.86 mW  +0.445    +0.043    1.972 ns   0.936 to 1.067 ns    +0.049 (apb_rst_n)
L3b      ``sg13g2_buf_16`` every 450 um        36.06 mW  +0.359    +0.066    2.048 ns   1.023 to 1.079 ns    +0.065
=======  ====================================  ========  ========  ========  =========  ===================  ======================

L3a missed one port path by 1 ps, the removal of ``apb_rst_n`` at the APB reset synchronizer in the test modes. L3b met every target that these checks cover, and its in-tree build with the committed settings gave the same routed DEF (``a30744f29219b541``).

Whole sign-off of L3b (S1)
--------------------------

The whole sign-off of L3b stopped in one check: rtl could not read the patched RTL. The line buffer's address and write-data registers were unpacked arrays (``addr_q [4]``, ``din_q [4]``), and with each slot now loaded on a gate of its own, the RTL reader made them a memory with four write clocks, ``$mem_v2``, which no library maps. The same cell kept the mutants' prover from modelling the design. Synthesis had mapped them to flops, and the bench and equivalence had passed. Both registers are packed in the patch now (commit ``c6a4503``), which renames their flops (``din_q[96 * slot + bit]``) and changes nothing else. Every other check that S1 reached before it was stopped passed.

Last fixes (L4, L5)
-------------------

=======  ==================================================  ========  ========  ========  =========  ======================
Run      Change                                              Power     Setup     Hold      Insertion  Port paths
=======  ==================================================  ========  ========  ========  =========  ======================
L4       L3b with the packed registers                       35.75 mW  +0.342    +0.031    2.292 ns   +0.031 (apb_rst_n)
L5       L4, the Makefile's sessions on the fitted wires,    35.75 mW  +0.336    +0.061    2.296 ns   +0.060
         the APB ports' test-mode hold repaired to 0.1 ns
=======  ==================================================  ========  ========  ========  =========  ======================

L4's new placement left 14 test-mode port paths under 0.05 ns, all from APB ports: the removal of ``apb_rst_n`` at the APB reset synchronizer (+0.031 ns) and ``apb_pwdata`` into WEIGHT and OFFSET (+0.034 ns). Their banks are now loaded straight from ``apb_pwdata`` behind their gates, without the enable mux that padded them before. The flow had met 0.066 ns on these paths at global routing. Two causes were found:

- The wire values reached only the stock flow's steps, through ``flow/config.mk``. The test-mode hold sessions and the stage reports, which the Makefile runs itself, still read the platform's values, so L2 to L4 repaired test-mode hold on wires that were not the sign-off's. The Makefile now exports the file under ``LOW_POWER=1`` to every step.
- Raising the whole test-mode margin to 0.1 ns (run L4t, not kept) padded the south inputs too and took func setup in the flow from +0.339 to +0.210 ns. Only the APB ports' paths, which keep over 4 ns of setup, are now repaired to 0.1 ns, in a restricted pass of each test-mode session.

L5 met every target and is release 2.1's layout: routed DEF ``69ead02f7893d519``, the same in its scratch folder and with the committed settings in the release's own folder. Its stage reports first stopped on the fitted file, whose lines name both corners where a report's session has one; they now apply their own corner's lines (commit ``3ac821f``).

Whole sign-off of L5 (S2)
-------------------------

``signoff run signoff/gavelo_bin_160mhz_lp.toml --record`` on L5 in the working tree at commit ``3ac821f``: SIGNOFF PASS, 29 checks passed, the lock among them. It wrote release 2.1's 15 rows of ``runs/signoff.csv``. Lines from its report::

    PASS  mutants      2 of 2 items passed, 399 s
            note: survivor 18 (all): .../gb_ingress.sv:236: u_ingress.parked_cfg[36] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 5)
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=35.749 period_ns=6.25 setup_slack_ns=0.33579 hold_slack_ns=0.061203 ...
    SIGNOFF PASS gavelo_bin_160mhz_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``--release`` run on the same build gave SIGNOFF PASS with 30 checks passed, the lock and the record among them. The own checks (``make lp-own-checks``, ``make lp-port-paths``, ``make lp-insertion-check``), the hand-off (``make handoff-lp``) and the abstract comparison (``make compare-abstract-lp``) passed on the same build from commit ``21ecd69``, after two of the own checks were taught release 2.1's layout:

- The outline measurement held the floorplan to 53% of the core, which 2.1's smaller netlist fills to 50.8% on the frozen outline. It takes 2.1's target of 51% now, as the floorplan check does.
- The hand-off's read-back of the mode SDCs listed the 170 tied spare flops as registers without a clock. A clock pin that a tie cell drives is now accepted, and a new bad case (``tests/cases/constraints_bad_unclocked.sdc``) leaves the register file's flops without a clock on a live net, which must still fail.

Power before and after
----------------------

``scripts/power_classes.py`` on release 2.0's pass P8 and on S2, the sign-off's power tables on the sustained workload at the typical corner.

Release 2.0::

    class                        cells       mW
    flops                         5701    32.15
    clock tree                    1802    15.05
    logic                        30094     7.58
    SRAM macros                     12     4.38
    spare cells                   1390     1.23
    clock gates                     19     0.10
    fill, decap and antenna     121489     0.07
    

    top level                   131623    19.26
    u_packer                      7998    15.00
    u_linebuf                     4556     9.81
    u_window                      2674     4.74
    u_ingress                     1627     3.54
    u_bin2                        8656     3.31
    u_regs                        1742     2.31
    u_acc4                        1418     2.19
    u_mbist                        207     0.37
    u_pix_reset_sync                 2     0.01
    u_apb_reset_sync                 3     0.00
    u_apb_clock_mux                  1     0.00
    

Release 2.1::

    class                        cells       mW
    flops                         5701    15.71
    clock tree                    1618     8.29
    logic                        21830     6.78
    SRAM macros                     12     4.38
    clock gates                    102     0.37
    spare cells                   1462     0.15
    fill, decap and antenna     120920     0.07
    

    top level                   130182    11.91
    u_packer                      5116     9.07
    u_linebuf                     3597     6.33
    u_bin2                        7642     2.67
    u_window                      1493     1.97
    u_ingress                     1254     1.84
    u_acc4                        1174     1.54
    u_regs                         983     0.30
    u_mbist                        198     0.10
    u_pix_reset_sync                 2     0.01
    u_apb_reset_sync                 3     0.00
    u_apb_clock_mux                  1     0.00
    

Each gate with its bank, by ``scripts/gate_banks.py --before`` P8 ``--after`` S2. The load rate is the share of cycles on which the gate's output toggles (``apb_clk`` cycles for the APB register gates), the 2.1 power that of the bank's flops behind the gate, and the gate's own power beside it::

    83 gates over 4164 flops, 23.36 mW of flops in release 2.0
    gate                                             bank                             flops  2.0 mW load rate  2.1 mW gate mW
    u_packer.g_fifo_entry[0].u_gate                  full-resolution FIFO entry 0        98   0.610    0.0000   0.143  0.0024
    u_packer.g_fifo_entry[1].u_gate                  full-resolution FIFO entry 1        98   0.609    0.0000   0.145  0.0024
    u_packer.g_fifo_entry[2].u_gate                  full-resolution FIFO entry 2        98   0.610    0.0000   0.145  0.0024
    u_packer.g_fifo_entry[3].u_gate                  full-resolution FIFO entry 3        98   0.613    0.0000   0.144  0.0024
    u_packer.g_fifo_entry[4].u_gate                  full-resolution FIFO entry 4        98   0.620    0.0000   0.150  0.0024
    u_packer.g_fifo_entry[5].u_gate                  full-resolution FIFO entry 5        98   0.610    0.0000   0.140  0.0024
    u_packer.g_fifo_entry[6].u_gate                  full-resolution FIFO entry 6        98   0.617    0.0000   0.141  0.0024
    u_packer.g_fifo_entry[7].u_gate                  full-resolution FIFO entry 7        98   0.613    0.0000   0.141  0.0024
    u_packer.g_row_entry[0].u_gate                   row descriptor entry 0               9   0.054    0.0002   0.007  0.0024
    u_packer.g_row_entry[1].u_gate                   row descriptor entry 1               9   0.052    0.0002   0.007  0.0024
    u_packer.g_row_entry[2].u_gate                   row descriptor entry 2               9   0.051    0.0002   0.007  0.0024
    u_packer.g_row_entry[3].u_gate                   row descriptor entry 3               9   0.049    0.0002   0.007  0.0024
    u_packer.g_row_entry[4].u_gate                   row descriptor entry 4               9   0.050    0.0001   0.007  0.0024
    u_packer.g_row_entry[5].u_gate                   row descriptor entry 5               9   0.050    0.0001   0.007  0.0024
    u_packer.g_row_entry[6].u_gate                   row descriptor entry 6               9   0.051    0.0001   0.007  0.0024
    u_packer.g_row_entry[7].u_gate                   row descriptor entry 7               9   0.052    0.0001   0.007  0.0024
    u_packer.u_bin2_beat_gate                        2x2 beat                            98   0.321    0.1128   0.222  0.0042
    u_packer.u_bin2_parts_gate                       2x2 beat assembly                   72   0.321    0.3385   0.280  0.0064
    u_packer.u_bin4_beat_gate                        4x4 beat                            98   0.157    0.0282   0.115  0.0028
    u_packer.u_bin4_parts_gate                       4x4 beat assembly                   84   0.211    0.1974   0.200  0.0035
    u_packer.u_stg_addr_gate                         staging address                      8   0.052    0.2820   0.028  0.0055
    u_packer.u_stg_din_gate                          staging write data                  96   0.620    0.1410   0.199  0.0048
    u_packer.u_hold_gate                             binned holding register             99   0.692    0.0000   0.056  0.0024
    u_ingress.u_parked_gate                          parked configuration                97   0.666    0.0000   0.000  0.0024
    u_ingress.u_frame_gate                           frame settings                     100   0.686    0.0025   0.008  0.0024
    u_ingress.u_restart_gate                         restart beat                        49   0.351    0.0000   0.155  0.0024
    u_ingress.u_skid_gate                            input skid beat                     50   0.349    0.0000   0.148  0.0024
    u_window.u_settings_gate                         window frame settings               90   0.600    0.0025   0.002  0.0024
    u_window.u_window_gate                           pixel window                       372   2.531    0.2256   1.016  0.0062
    u_window.u_job_gate                              job pair                           151   1.176    0.4513   0.736  0.0048
    u_linebuf.g_slot[0].u_access_gate                line buffer slot 0 access           10   0.061    0.2256   0.024  0.0062
    u_linebuf.g_slot[0].u_write_gate                 line buffer slot 0 write data       96   0.606    0.1128   0.243  0.0042
    u_linebuf.g_slot[1].u_access_gate                line buffer slot 1 access           10   0.059    0.2256   0.023  0.0062
    u_linebuf.g_slot[1].u_write_gate                 line buffer slot 1 write data       96   0.590    0.1128   0.245  0.0043
    u_linebuf.g_slot[2].u_access_gate                line buffer slot 2 access           10   0.066    0.1974   0.022  0.0033
    u_linebuf.g_slot[2].u_write_gate                 line buffer slot 2 write data       96   0.583    0.1128   0.241  0.0042
    u_linebuf.g_slot[3].u_access_gate                line buffer slot 3 access           10   0.063    0.1974   0.023  0.0035
    u_linebuf.g_slot[3].u_write_gate                 line buffer slot 3 write data       96   0.593    0.1128   0.243  0.0042
    u_linebuf.u_stage1_gate                          column stage 1                      16   0.097    0.4513   0.051  0.0103
    u_linebuf.u_stage2_gate                          column stage 2                      17   0.100    0.2256   0.033  0.0056
    u_bin2.u_stage1_gate                             2x2 tags stage 1                    15   0.050    0.4513   0.049  0.0041
    u_bin2.u_stage2_gate                             2x2 tags stage 2                    15   0.049    0.4513   0.049  0.0049
    u_bin2.g_lane[0].u_lane.u_products_gate          lane 0 products                     68   0.232    0.1505   0.170  0.0046
    u_bin2.g_lane[0].u_lane.u_pixel_gate             lane 0 result                       12   0.046    0.1505   0.022  0.0045
    u_bin2.g_lane[1].u_lane.u_products_gate          lane 1 products                     68   0.226    0.1505   0.155  0.0047
    u_bin2.g_lane[1].u_lane.u_pixel_gate             lane 1 result                       12   0.042    0.1505   0.024  0.0046
    u_bin2.g_lane[2].u_lane.u_products_gate          lane 2 products                     68   0.235    0.1504   0.169  0.0048
    u_bin2.g_lane[2].u_lane.u_pixel_gate             lane 2 result                       12   0.042    0.1504   0.022  0.0047
    u_bin2.g_lane[3].u_lane.u_products_gate          lane 3 products                     68   0.227    0.1504   0.154  0.0048
    u_bin2.g_lane[3].u_lane.u_pixel_gate             lane 3 result                       12   0.044    0.1504   0.024  0.0046
    u_bin2.g_lane[4].u_lane.u_products_gate          lane 4 products                     68   0.232    0.1504   0.173  0.0047
    u_bin2.g_lane[4].u_lane.u_pixel_gate             lane 4 result                       12   0.042    0.1504   0.023  0.0046
    u_bin2.g_lane[5].u_lane.u_products_gate          lane 5 products                     68   0.229    0.1504   0.157  0.0048
    u_bin2.g_lane[5].u_lane.u_pixel_gate             lane 5 result                       12   0.046    0.1504   0.022  0.0045
    u_acc4.u_access_gate                             4x4 macro access                    10   0.065    0.2256   0.023  0.0060
    u_acc4.u_lower_gate                              4x4 lower partial sums              32   0.150    0.2256   0.117  0.0060
    u_acc4.u_upper_gate                              4x4 upper partial sums              35   0.134    0.2256   0.107  0.0060
    u_acc4.u_output_gate                             4x4 pixel out                       14   0.059    0.2256   0.046  0.0036
    u_acc4.u_pending_gate                            4x4 odd pixel                       13   0.042    0.1128   0.031  0.0041
    u_regs.g_weight[0].u_gate                        WEIGHT0 register                    20   0.043    0.0039   0.000  0.0008
    u_regs.g_weight[1].u_gate                        WEIGHT1 register                    20   0.043    0.0039   0.000  0.0008
    u_regs.g_weight[2].u_gate                        WEIGHT2 register                    20   0.043    0.0039   0.000  0.0008
    u_regs.g_weight[3].u_gate                        WEIGHT3 register                    20   0.043    0.0039   0.000  0.0008
    u_regs.u_offset_gate                             OFFSET register                      8   0.017    0.0039   0.000  0.0008
    u_regs.u_snapshot_gate                           commit snapshot                     97   0.209    0.0039   0.002  0.0008
    u_regs.u_response_gate                           APB response                        33   0.071    0.0078   0.001  0.0008
    u_regs.u_holding_gate                            pixel-side holding register         99   0.680    0.0002   0.000  0.0024
    u_regs.u_cfg_gate                                pixel-side configuration            97   0.666    0.0026   0.002  0.0024
    u_regs.u_frame_gate                              frame count                         31   0.213    0.0025   0.001  0.0024
    u_mbist.u_march_gate                             March counters and BIST bus         28   0.193    0.0024   0.001  0.0024
    u_mbist.u_fail_map_gate                          BIST fail map                       12   0.082    0.0024   0.000  0.0024
    u_linebuf.g_lb[0].u_collar.u_collar_gate         BIST collar g_lb[0]                 24   0.166    0.0024   0.002  0.0024
    u_linebuf.g_lb[1].u_collar.u_collar_gate         BIST collar g_lb[1]                 24   0.168    0.0024   0.002  0.0024
    u_linebuf.g_lb[2].u_collar.u_collar_gate         BIST collar g_lb[2]                 24   0.166    0.0024   0.001  0.0024
    u_linebuf.g_lb[3].u_collar.u_collar_gate         BIST collar g_lb[3]                 24   0.168    0.0024   0.001  0.0024
    u_linebuf.g_lb[4].u_collar.u_collar_gate         BIST collar g_lb[4]                 24   0.165    0.0024   0.002  0.0024
    u_linebuf.g_lb[5].u_collar.u_collar_gate         BIST collar g_lb[5]                 24   0.167    0.0024   0.003  0.0024
    u_linebuf.g_lb[6].u_collar.u_collar_gate         BIST collar g_lb[6]                 24   0.167    0.0024   0.003  0.0024
    u_linebuf.g_lb[7].u_collar.u_collar_gate         BIST collar g_lb[7]                 24   0.171    0.0024   0.003  0.0024
    u_acc4.g_acc[0].u_collar.u_collar_gate           BIST collar g_acc[0]                24   0.166    0.0024   0.001  0.0024
    u_acc4.g_acc[1].u_collar.u_collar_gate           BIST collar g_acc[1]                24   0.165    0.0024   0.001  0.0024
    u_packer.g_stg[0].u_collar.u_collar_gate         BIST collar g_stg[0]                24   0.168    0.0024   0.004  0.0024
    u_packer.g_stg[1].u_collar.u_collar_gate         BIST collar g_stg[1]                24   0.168    0.0024   0.003  0.0024
    flops behind the new gates: 23.36 mW in release 2.0, 7.09 mW in release 2.1; the gates themselves 0.28 mW

Tied spare flop in use (T1, trial)
----------------------------------

``make lp-flop-trial`` on L5's routed database in the working tree at commit ``090a01a``, and again with the equivalence step added: ``flow/eco_tied_flop.tcl`` takes the plan ``eco/tied_flop_trial.txt``, which brings the nearest free tied spare flop into use as a copy of two registers, one on the free tree (``u_ingress.px_ready``) and one behind a clock gate (``u_bin2.g_lane[2].u_lane.pixel[0]``, behind the lane's pixel gate). Each spare takes its register's data and reset nets, its scan enable stays tied low, and its output stays unloaded. Its clock pin leaves the tie cell for the nearest leaf net of the register's own branch of the tree with fewer than the Liberty fanout limit of 8 loads. No cell is added, moved or resized. The change took 13 s on four threads, routed its 10 nets on Metal2 and Metal3 with the other 30,422 nets held, and left no antenna violation, wiring fault or routing marker. Its edit record::

    u_ingress.px_ready$_DFF_PN0_: spare spare_46_flop0 (group spare_46, 25.6 um away), clock from the tie to leaf net
        clknet_leaf_103_pix_clk of branch port:pix_clk (driver clkbuf_leaf_103_pix_clk, 21.2 um away, 5 loads before)
    u_bin2.g_lane[2].u_lane.pixel[0]$_DFF_P_: spare spare_47_flop0 (group spare_47, 34.1 um away), clock from the tie to leaf
        net clknet_leaf_1_u_bin2_g_lane_2__u_lane__0001_ of branch u_bin2.g_lane\[2\].u_lane.u_pixel_gate.u_cell (... 5 loads before)
    antenna violations: 0, wiring faults: 0, routing markers left: 0

Both spares landed on their register's own leaf net. ``flow/report_flop_use.tcl`` gave, on the layout tool's extraction of each database (not the sign-off's), func mode, clock arrival early / late and slack at the data pin in ns:

=======  ======================  =============  =============  =============  ===========  ===========
Corner   Instance                Before         After          Setup after    Hold after   Design WNS
=======  ======================  =============  =============  =============  ===========  ===========
Slow     ``px_ready``            2.053 / 2.269  2.058 / 2.275  +1.210         +0.785       setup +0.364 to +0.339
Slow     ``spare_46_flop0``      tied           2.058 / 2.275  +1.210         +0.785
Slow     ``pixel[0]``            2.075 / 2.294  2.080 / 2.299  +1.034         +1.173       hold +0.154 to +0.176
Slow     ``spare_47_flop0``      tied           2.080 / 2.299  +1.034         +1.173
Fast     ``px_ready``            0.877 / 0.969  0.879 / 0.972  +4.094         +0.290       setup +0.946 both
Fast     ``spare_46_flop0``      tied           0.879 / 0.972  +4.094         +0.290
Fast     ``pixel[0]``            0.884 / 0.977  0.886 / 0.980  +3.987         +0.446       hold +0.060 both
Fast     ``spare_47_flop0``      tied           0.886 / 0.980  +3.987         +0.446
=======  ======================  =============  =============  =============  ===========  ===========

Every register clock pin of the design arrives between 1.119 and 2.437 ns late at the slow corner and between 0.479 and 1.046 ns at the fast one, and each spare arrives with its register. The sixth load on each leaf net made that leaf 5 ps later at the slow corner. The spare's pin and 25 um of wire on ``px_ready``'s data net took the design's worst setup from +0.364 to +0.339 ns at the slow corner, on the input skid paths that share the net's driver; a change that needs a far spare should buffer the data net from a spare buffer. ``make lp-flop-trial-bad`` stops, as it must, on a register that is not in the database, an unknown plan line, a plan that uses no spare, and a fanout limit of 1, under which no leaf net has a free load.

The sign-off's equivalence check alone (``signoff run ... --only equiv``, in the same target, on a layout folder that holds the trial's DEF) passed: 139 of 139 outputs, 5,721 register next states, 5,708 clocks and resets and 2,744 macro inputs equal to the synthesized netlist, with ``scan_en`` at 0. The project's own equivalence target, run by hand on the trial's DEF, was inconclusive (exit 2), as it was on L5's unchanged routed DEF, so it decides nothing here. The rest of the sign-off and the simulator were not run on the trial, and no release reads its database (``build/flop_trial_160mhz_lp``). Only the data pins' slack and func mode were read; the test modes' hold on the new loads was not.

Wire values refitted on L5 (R1)
-------------------------------

``scripts/fit_layer_rc.py`` was run again on L5's routed DEF (``69ead02f7893d519``) and the sign-off extraction of S2, in the working tree at commit ``79e80c5``, with the command of ``flow/layer_rc_signoff.tcl``'s second line and release 2.1's files in place of 2.0's. It fitted 28,498 data nets (2.0: 36,859) in 3 s. The slow corner's values against those of release 2.0 that the flow uses:

=================  ===================  ===================  =======
Value              2.0's fit (in use)   L5's own fit         Change
=================  ===================  ===================  =======
Metal2 C, fF/um    0.1469               0.1406               -4.3%
Metal3 C, fF/um    0.2266               0.2045               -9.8%
Metal4 C, fF/um    0.1698               0.1701               +0.2%
Metal5 C, fF/um    0.1742               0.1671               -4.1%
Metal2-5 R         0.441 to 0.452       0.441 to 0.450       -0.5% at most
signal wire C      0.1835               0.1753               -4.5%
signal wire R      2.2705 ohm/um        2.0193 ohm/um        -11.1%
clock wire C       0.1348               0.1315               -2.5%
clock wire R       3.5584 ohm/um        3.1836 ohm/um        -10.5%
=================  ===================  ===================  =======

L5's own fit gives its data nets' total capacitance within 0.3% and total resistance within 0.1%, and nets of 50 um or more from 0.77 to 1.45 times in capacitance and 0.997 to 1.004 in resistance (5th to 95th percentile). The values in use put Metal3, which carries 881 mm of L5's wire, 10% above its own extraction: 2.1's flow estimates its wires a little heavier than the sign-off reads them, until routing. Its final report, on the layout tool's own extraction of L5, read setup +0.332 ns and hold +0.064 ns in func against the sign-off's +0.336 and +0.061 ns. The refitted values were not put into the flow, since L5 is the signed-off layout; a new layout of 2.1 would take them.

What was not checked
--------------------

- Sign-off pass 9, a ``make signoff`` of all four levels from a clean checkout of ``3ac821f``, rebuilt L5 with the same netlist, DEF and GDS, but did not reach release 2.1 within the session (``runs/signoff_pass9.rst``). Release 2.1's whole run and release run on that build were started by hand beside the pass and passed, with the same ``runs/signoff.csv`` rows. Its own checks and hand-off ran only in the working tree, where every layout stage of L5 ran again from its content key.
- A tied spare flop was brought into use only in trial T1, outside the sign-off: two flops routed clean and arrived with their registers by the layout tool's own extraction, in func mode. Release 1.1's change script (``flow/eco.tcl``) still takes only inverters and XOR gates; the trial's script (``flow/eco_tied_flop.tcl``) only copies a register.
- Survivor 18 of the mutant draw, a weight bit of the parked configuration stuck at 0, stays a survivor of the sign-off's draw, since the testbench and its cases are locked. The project's own case ``tests/cases/parked_weight`` kills it in the simulator (``make lp-parked-weight``, ``runs/mutants.rst``), outside the sign-off.
