Design review
=============

The plan was reviewed against the requirements before any design work, by reading alone. Each fault below was shown with a concrete failing case. The fixes are in ``plan.rst`` and ``interface.rst``, and the last column names the test or run that covers it. Runs named ``+test=...`` are runs of the testbench ``tb/gavelo_bin_tb.sv``, and the sign-off passes are recorded in ``runs/``.

Plan review
-----------

====  ========  ========================================  ============================================  ====================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ====================================
R1    high      Stages paced only by input beats left a   A valid bit per stage. The last line-buffer   +test=clock_gating (its first two
                row's last beats and the last binned      slot of a row is started by the ingress       frames are those of
                rows of a frame stuck during blanking,    unit's own row end.                           +test=blanking), +test=backpressure
                and a full FIFO with px_ready low
                deadlocked.
R2    high      The first half of a full-resolution word  A 96-bit input register loaded half by half,  +test=latency (FIGURE
                waited for the second half and left       complete one edge after the second beat.      fullres_latency 5)
                after six cycles.
R3    high      A COMMIT during a frame changed the tail  Configuration rides a frame-start token.      +test=commits
                of the frame before, and staging had no   Separate staging regions and a
                side bits to rebuild TDEST and TLAST.     row-descriptor FIFO.
R4    medium    Each accumulator word was written once    One update a cycle into half a word. The      +test=workload; coverage and mutants
                and read once four rows later, so         upper-half update completes the word that     of gb_acc4
                forwarding and write-back were            the lower half started, which is the
                unreachable.                              forwarding.
R5    high      After an even number of COMMITs a pixel   Level request and acknowledge, a reload       +test=resets, +test=reset_sweep
                reset left the pixel side on defaults,    while the pixel side's loaded flag is low,
                and an APB reset flipped a toggle         and requests ignored during a register
                request.                                  reset.
R6    medium    A one-sided reset made status toggles     Sticky errors and the frame count kept in     +test=resets, +test=markers,
                report false events, and two errors 14    the pixel domain, crossed as levels and Gray  +test=apb
                ns apart were lost.                       code.
R7    high      A_BIST_EN changed with accesses in the    mbist_en synchronized, A_BIST_EN from a       +test=bist, +test=bist_fault;
                next cycle, and BIST patterns left        collar flop, quiet cycles, the frame aborted  wrapper assertions and the SRAM
                through staging as pixels.                on entry and cleared on exit.                 models' quiet-cycle rule
R8    high      Macro input hold (up to 1.08 ns at the    Macro clock branch about 1 ns ahead of the    sign-off pass 3: hold +0.068 ns in
                slow corner) failed by 0.31 to 0.59 ns.   flops (1.03 to 1.36 ns routed, slow corner),  every mode; 161 hold cells at the
                                                          and delay cells for the rest.                 macro inputs
R9    medium    Pin spans did not fit the centre columns  Spans centred on their columns and sized      scripts/check_floorplan.py in CI
                once the outline was fixed.               from the outline.
R10   medium    The locked ceiling of 62,000 cells lets   None. The ceiling is kept against synthesis   runs/synthesis.rst
                synthesis reach 93,000.                   variation, and the size is the count at the
                                                          first synthesis.
R11   medium    Spare groups on a 200 um grid reach only  A 175 um grid or larger groups, sized         scripts/measure_spares.py: 3.76%,
                1.76% of the planned cell area.           against the routed cell area.                 farthest cell 99.9 um
====  ========  ========================================  ============================================  ====================================

Second review
-------------

A second reading of the plan found six more cases. Each was settled in the specification and the RTL, or found not to hold.

====  ========  ========================================  ============================================  ====================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ====================================
S1    high      No mode timed the scan capture cycle, so  A capture mode (test_mode 1, scan_en 0, 40    sign-off pass 3: capture setup +10.9
                a hold race between the two domains on    ns) with no cut between the domains, listed   ns, hold +0.068 ns
                pix_clk passed every report.              in the sign-off configuration.
S2    high      An APB reset just before the pixel side   The pixel side captures the snapshot into a   +test=resets, +test=reset_sweep
                sampled the snapshot gave a mixed         holding register and adopts it only if the
                configuration, and the reload after a     register domain stayed out of reset for
                pixel reset sampled without a request.    three more edges. The reload uses the
                                                          request handshake.
S3    medium    A second COMMIT during the handshake was  A COMMIT while BUSY is refused with           +test=commits, +test=apb
                lost without notice.                      apb_pslverr, and STATUS.BUSY shows the
                                                          handshake.
S4    high      After BIST exit or a pixel reset, a held  px_ready rises once configured and beats are  +test=resets, +test=bist
                beat without px_sof was never accepted    discarded until px_sof. The descriptor FIFO
                and input hung.                           and partial beats are cleared with staging.
S5    medium    A misplaced px_eol had two readings, one  An early px_eol pads to WIDTH with px_ready   +test=markers
                of which shifted the rest of the frame.   low; a late one closes the row at WIDTH and
                                                          discards through px_eol. The last slot
                                                          starts from the ingress row end.
S6    medium    The px_ready budget seemed to leave out   No change: port delays count from the mean    sign-off pass 3 clocks check: port
                the tree's insertion delay, made worse    clock arrival at the registers, so insertion  registers within 0.15 ns of the mean
                by the macro clock lead.                  delay cancels. The port flops must sit
                                                          within 300 ps of the mean.
====  ========  ========================================  ============================================  ====================================

Found in the work
-----------------

====  ========  ========================================  ============================================  ====================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ====================================
L1    high      The APB read data and error were decoded  The response is registered and every          placement run R9; +test=apb
                from apb_paddr with no register, so an    transfer takes one wait state.
                input-to-output path had no time under
                the 50% budgets (-2.08 ns placed).
L2    medium    The staging beat assembly wrote a         The assembly shifts pairs and pixels in from  mutants in CI
                part-select at a computed offset, which   the top; no computed offset remains.
                the sign-off's RTL reader took
                differently from the simulator, so the
                mutant check could not start.
L3    medium    The first APB transfer after a register   Transfers wait for the same settled flag as   +test=apb (frame count across a
                reset read FRAME_COUNT as zero, before    the automatic reload.                         register reset)
                the status synchronizers had refilled.
L4    medium    Spare tie cells carried the names of      Tie nets get names of their own.              sign-off pass 2
                their nets, so the final netlist could
                not be read for gatesim, equivalence,
                crossings and power.
L5    low       After stitching, most chains end on a     Each scan_out is driven through an AND gate   make xcheck-layout, layout run L10
                flop without reset, so scan_out is        with test_mode and a kept buffer.
                unknown after reset in functional use.
L6    low       Rows under the hard placement blockages   Rows are cut where a cell's NWell would       make measure-decap-fill, layout runs
                of the macro halos hold neither decap     stand under 1.8 um from a macro's NWell       L11 and L12, DRC at sign-off
                nor fill, and filling them next to the    without joining it, and the halo blockages
                macros broke NW.b1 (run L8).              are lifted before decap goes in.
L7    high      The VSS taps lay on the inner TopMetal2   Each VSS tap runs to the die edge through an  layout run L12, sign-off grid, ir and
                ring, so no chip wire could reach them    opening in the VDD ring, and each VDD tap     drc checks, make handoff
                without crossing the VDD ring.            also reaches the die edge.
L8    medium    No BIST run would notice a test that      The bist_fault run puts a bridge between two  +test=bist_fault +sram_fault=mixed;
                skips the checkerboard or the solid       neighbouring bits into the accumulators and   mutant 31
                background (mutant 31).                   bounds BIST's length from below.
====  ========  ========================================  ============================================  ====================================

Closure review
--------------

The layout of sign-off pass 4 (L12) was read again against the requirements and the chip team's needs. Each fault was shown on L12 or its views, and the last column names the run or check that covers the fix.

====  ========  ========================================  ============================================  ====================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ====================================
C1    high      The die, which the chip sees as the       The floorplan generator applies the aspect    make measure-outline and the CI
                block's outline, was 1.576:1. The aspect  to the die: 2,201.28 x 1,375.92 um at         floorplan check (both fail on their
                was applied to the core, and the ring     1.600:1, 53.14% at the floorplan.             bad outlines and on L12's die
                margin is the same on every side.                                                       aspect); layout L13; sign-off goals
C2    medium    The Metal5 straps over the logic joined   The straps are taken off the logic and kept   layouts L12s and L13
                TopMetal1 alone and fed no cell (at most  over the macros.                              (runs/layout.rst); sign-off ir
                0.070 mA a segment on L12), while they
                took Metal5 tracks in the read buses'
                band.
C3    low       mbist_en was held by case analysis in     Bounded in func like the resets, by a         sign-off crossings, constrained and
                every mode, so its wire to the BIST       maximum delay of one pixel clock period and   slack on L13; make ci-place
                synchronizer was timed in none.           no hold check; constant in bist and test.
C4    medium    The func timing models gave the eight     Models for func and shift at both corners;    make handoff (check_views.py);
                scan_out ports no arc, so the chip could  shift stands for capture, whose arcs match.   make host-read
                not time its scan chains through the
                block.
C5    high      The model writer leaves the derates out   flow/model_fixes.tcl corrects each model in   make compare-models (every arc
                of its delay arcs (clock-to-output 205    the session that writes it.                   within 20 ps of flat timing)
                ps early on L12), the reconvergence
                credit out of its pulse widths, and
                times the resets against the clock.
C6    low       The slow and fast SPEF copies have the    None needed: the sign-off writes one          check_views.py fails on equal
                same size to the byte, so they could be   extraction with a capacitance unit of its     copies (make check-views-bad)
                one file twice.                           own a corner (1.12 and 0.88 pF). The copies
                                                          differ in that line alone.
C7    low       In the host read of L12's views a chip    None in the block: the abstract gives every   make host-read (warns of any net
                wire on Metal3 at apb_pwdata[29] broke    pin's antenna areas, which the chip's         the host leaves over the ratio);
                the antenna ratio (287.9 against 200),    antenna repair must read. On L13 the host's   doc/integration.rst
                since the block's own wire counted 197.8  repair cleared five such nets by routing
                of it.                                    them again on other layers.
C8    medium    The first mutant draw is caught 25 of 30  None found. Their proofs end on bounds that   sign-off mutants; runs/mutants.rst
                times against 26. Survivors 3, 9, 11, 14  do not scale with the time-outs (eight        (patience 4 and 16, the proof logs);
                and 15 change no output that any allowed  frames, 20 s of CPU, or a counterexample      signoff/pending
                input reaches, and the check leaves them  with the macros cut out), and the design
                undecided.                                and the draw stay as they are.
====  ========  ========================================  ============================================  ====================================

Hand-off review
---------------

Release 1.0 and the metal-only change of release 1.1 on it were read again with a chip team's later changes in view.

====  ========  ========================================  ============================================  ====================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ====================================
H1    medium    Every spare flop (170 in 85 groups) is    None in 1.0 or 1.1, whose base layers are     the spare map (gavelo_bin_spares.txt,
                clocked by pix_clk, and the spare clock   frozen. A metal-only change can add pixel-    flops on clknet_leaf_*_pix_clk);
                gates are tied off. A metal-only change   side state and any gate logic, and change     doc/integration.rst, "Metal-only
                therefore has no flop on the apb_clk      a register's reset value or decode, as 1.1    changes"
                tree, so it cannot add a register-bus     does. A new register needs a base-layer
                register: an apb_clk-domain register      change: a later layout should place spare
                would need a new clock branch, which      flops on the apb_clk tree near u_regs as
                only the base layers can give.            well.
H2    low       The first mutant draw's figure moves      None in the project: the limit is the         runs/mutants.rst (proof replayed
                between runs of one commit: 25 of 30      check's own, and neither patience nor any     under load); signoff/pending
                where the proof of mutant 18 ends within  other key reaches it. Both figures are
                its fixed 12 s CPU limit, 24 of 30 on a   given, and the item stays open.
                busier machine where it runs out.
H3    low       The GDS and SPEF of two builds of one     The fill writes the GDS with zero time        two clean-checkout builds of one
                commit differed in their time stamps      stamps; the manifest sums each SPEF without   commit (runs/signoff_pass6.rst)
                alone, so a rebuild could not confirm     its ``*DATE`` line.
                the hand-off sums.
H4    medium    No run checked that a clock gate ever     The specification now gives the rules that    +test=clock_gating (G1 to G8 on every
                closes. Mutants 14 (the line buffer       hold at the macro pins (doc/interface.rst,    macro's A_CLK and A_MEN, at RTL and
                enabled with both binned planes off) and  "Macro clock gating", G1 to G8), and the      on both netlists); runs/simulation.rst
                15 (ACC1's gate passing every edge in     clock_gating run checks them on every
                functional mode) survived, although both  macro. The gates of the full-resolution,
                waste macro clock power. Mutant 99 (the   2x2 and 4x4 beat registers, the lanes and
                full-resolution gate forced on) survived  the accumulator logic have no pin rule, so
                in the control draw.                      mutant 99 survives the locked bench.
                                                          The project's own gate check (make            make gate-closing, eco-gate-closing,
                                                          gate-closing) binds a monitor into every      lp-gate-closing and gate-closing-bad
                                                          gate and runs each of the bench's runs: each  (CI); runs/simulation.rst
                                                          gate of 1.0, 1.1 (2.0's RTL) and 2.1 must
                                                          close at some edge and open at another. It
                                                          fails with the full-resolution gate held
                                                          open. It does not check when a gate closes.
====  ========  ========================================  ============================================  ====================================

Speed grade review
------------------

Findings on the plan of the 160 MHz grade (release 2.0), which keeps release 1.0's outline and place in the chip.

====  ========  ========================================  ============================================  ====================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ====================================
S1    high      Port budgets count from the mean clock    The insertion delay at both corners is a      make measure-clock on the grade's
                arrival at the port registers. A shorter  hand-off figure that the chip balances to.    final layout (2.58 ns slow, 1.07 ns
                tree (2.00 ns for 2.50 ns) with the chip  make measure-clock gives it, the timing       fast); doc/integration.rst;
                kept at release 1.0's balance would give  models carry it and the integration notes     doc/interface.rst
                the south inputs 0.5 ns more outside and  give it beside release 1.0's. It is no
                fail in the chip by 0.2 ns while the      sign-off limit, since the sign-off measures
                block signs off.                          one level's registers.
S2    medium    A copy of the synchronizer's second       gb_reset_sync stays whole. The reset reaches  the grade's sign-off crossings and
                stage in the packer, fed over the 4.3 ns  the regions through the tree builder's tree   slack (reset release +0.64 ns,
                route of release 1.0, leaves the first    of the kit's fanout, and the gate enables     recovery +1.84 ns); the locked
                stage about 1.05 ns to settle, and        through the repair's buffers, with the        testbench's reset runs
                copies can leave reset in different       delays per region given in doc/plan.rst. No
                cycles.                                   register stage per region was needed.
S3    medium    The west test ports on pix_clk kept 50%   The locked limits give scan_*, test_* and     the grade's sign-off sdc and slack
                of the period, 3.125 ns outside at 6.25   mbist_* 3.571 ns outside in func and bist,    checks (west ports +1.11 ns)
                ns against the chip's 3.571 ns, so a      and the grade's constraints set it
                bist-mode mbist_fail path could sign off  (constraints/ports_apb_test.sdc).
                and fail in the chip by 0.45 ns.
S4    medium    The carried-over outline goals admit      The locked limits bind the die to 2,201.28 x  the sign-off goals; make
                widths of 2,194.5 to 2,212.8 um, and the  1,375.92 um. scripts/compare_abstract.py      compare-abstract in make signoff;
                pin spans follow the outline, so a die    compares the grade's abstract and floorplan   make compare-abstract-bad (a moved
                that does not fit release 1.0's place in  taps with release 1.0's and fails on any      pin rectangle, a renamed pin and a
                the chip could sign off.                  difference.                                   moved tap fail)
S5    medium    px_ready, the north ports and the other   Release 1.0's flow paths below +1.07 ns were  runs/grade_160mhz.rst (run A1 and
                register paths were projected at at       listed by class from its final database       the classes of the grade's layouts);
                least +0.10 ns in the flow, inside the    before the grade's layout (make               the grade's sign-off slack
                flow's own 0.2 ns margin, with no step    path-classes), each class with its recovery
                that recovers them.                       step. The grade's flow repairs setup to 0.2
                                                          ns.
====  ========  ========================================  ============================================  ====================================

Finding H1 is answered in release 2.0. The 15 spare groups within the cell reach of the register block hold two scan flops each on the register clock, 30 in all, and the hand-off's spare clock map lists them with their clock net. The script of the metal-only change (``flow/eco.tcl``) still takes only inverters and XOR gates, so a register-bus register added from these flops also needs that script extended.

Low-power grade review
----------------------

Findings on the plan of the low-power build of the 160 MHz grade (release 2.1), which gates the idle register banks and keeps release 2.0's place in the chip.

====  ========  ========================================  ============================================  ====================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ====================================
P1    high      The insertion-delay window was taken to   Release 2.1 is a new base-layer build, so     make lp-insertion-check on make
                keep the chip's port timing, and it is    the chip balances to its timing models and    measure-clock of release 2.1's final
                wider than the ports' hold slack: a tree  the insertion delay is a hand-off figure      layout against 2.0's (2.296 against
                0.10 ns later at the fast corner, with    given beside release 2.0's. It may be at      2.577 ns); make lp-port-paths (every
                the chip kept at release 2.0's balance,   most 0.15 ns longer than 2.0's at the slow    port path in every mode and corner,
                fails ``scan_in[6]`` (+0.003 ns in 2.0)   corner, and every port path keeps 0.05 ns of  +0.060 ns of hold at the least);
                by 0.097 ns.                              setup and hold at sign-off.                   doc/integration.rst
P2    high      A BIST controller gated by its own state  The synchronizer, the sequencer, the          the locked testbench's bist,
                never starts, and a gate that follows     A_BIST_EN flops, ``mbist_done`` and           bist_fault and reset runs on release
                the state closes before the exit          ``mbist_fail`` stay on the free clock. The    2.1's RTL and both netlists;
                sequence has lowered A_MEN and            March logic and the bus are gated from the    clock_gating (G1 to G8)
                A_BIST_MEN around A_BIST_EN.              synchronized request until the exit sequence
                                                          ends, the collars from the bus's hold bit,
                                                          which falls after it.
P3    medium    No enable may come from a port, but a     On ``apb_clk`` each register gate takes the   the locked testbench's apb and
                registered APB write decode lands every   write decode from the ports, timed as a       commits runs; the gating checks in
                write one cycle later, so ``irq`` and     gating check inside the west budget.          release 2.1's sign-off slack (+5.63
                COMMIT move by 20 ns.                                                                   ns at the least on apb_clk)
P4    medium    Flow RC corners set in the settings that  The fitted wire values, the margins and the   release 2.0 rebuilt in the working
                every release reads would change the      tree's spacing are read only where            tree with the new flow, netlist and
                rebuilt sums of releases 1.0, 1.1 and     ``LOW_POWER=1`` (Makefile, flow/config.mk,    routed DEF equal to pass 8's; sign-
                2.0.                                      tools/tools.mk), which only release 2.1's     off pass 9 from a clean checkout
                                                          targets set.                                  (runs/signoff_pass9.rst) and pass 10,
                                                                                                        every sum equal (runs/signoff_pass10.rst)
P5    low       The spare-flop saving left out the 85     Both ways were built to the clock tree. The   runs/lowpower_21.rst (run C1); the
                spare gates that would go on the live     tied clock pins won (doc/plan.rst), and the   spare cells' power, 1.23 mW in 2.0
                tree.                                     spare clock map says, for each flop, how a    and 0.15 mW in 2.1's power tables
                                                          metal-only change brings it into use.         and trial T1 (make lp-flop-trial): two
                                                          Trial T1 brought two tied flops into use      tied flops in use, routed clean, on
                                                          on L5 by such a change.                       their registers' leaf nets
====  ========  ========================================  ============================================  ====================================