Gavelo-BIN interface specification
==================================

Gavelo-BIN takes a Bayer pixel stream of four 12-bit pixels a cycle and returns three images on one 96-bit AXI4-Stream: the full-resolution image, a 2x2-binned image and a 4x4-binned image. This document gives what is seen at the ports and in the registers, fully enough to verify the block from it. The reference model in ``model/`` implements the functions below bit for bit.

Ports
-----

=================  ====  =====  =========  ==============================================
Port               Dir   Bits   Clock      Use
=================  ====  =====  =========  ==============================================
``pix_clk``        in    1                 pixel clock, 140 MHz
``pix_rst_n``      in    1      async      pixel domain reset, active low
``px_valid``       in    1      pix_clk    input beat valid
``px_ready``       out   1      pix_clk    input beat ready, driven by a flop
``px_data``        in    48     pix_clk    four pixels, pixel 0 in bits 11:0
``px_sof``         in    1      pix_clk    first beat of a frame
``px_eol``         in    1      pix_clk    last beat of a row
``m_axis_tdata``   out   96     pix_clk    eight pixels, pixel 0 in bits 11:0
``m_axis_tvalid``  out   1      pix_clk    beat valid
``m_axis_tlast``   out   1      pix_clk    last beat of a row of the plane
``m_axis_tuser``   out   1      pix_clk    first beat of a frame of the plane
``m_axis_tdest``   out   2      pix_clk    plane: 0 full resolution, 1 2x2, 2 4x4
``m_axis_tready``  in    1      pix_clk    beat ready
``apb_clk``        in    1                 register clock, 50 MHz, asynchronous to pix_clk
``apb_rst_n``      in    1      async      register domain reset, active low
``apb_psel``       in    1      apb_clk    APB3 select
``apb_penable``    in    1      apb_clk    APB3 enable
``apb_pwrite``     in    1      apb_clk    APB3 write
``apb_paddr``      in    12     apb_clk    byte address
``apb_pwdata``     in    32     apb_clk    write data
``apb_prdata``     out   32     apb_clk    read data
``apb_pready``     out   1      apb_clk    transfer done
``apb_pslverr``    out   1      apb_clk    transfer error
``irq``            out   1      apb_clk    interrupt, level, active high
``test_mode``      in    1      static     scan test mode
``scan_en``        in    1      static     scan shift enable
``mbist_en``       in    1      async      memory BIST request
``scan_in``        in    8      pix_clk    scan chain inputs
``scan_out``       out   8      pix_clk    scan chain outputs
``mbist_done``     out   1      pix_clk    memory BIST finished
``mbist_fail``     out   1      pix_clk    memory BIST found a fault
=================  ====  =====  =========  ==============================================

In functional use ``test_mode`` and ``scan_en`` are tied low. Every ``pix_clk`` output is driven by a flop.

Pixel input
-----------

A beat moves at a rising edge of ``pix_clk`` where ``px_valid`` and ``px_ready`` are both high. The source follows the usual valid/ready rules: once ``px_valid`` is high it stays high, with the same data and markers, until the beat is accepted. The block never makes ``px_ready`` depend on ``px_valid``.

Pixel ``i`` of a beat (``i`` from 0 to 3) is in ``px_data[12i+11:12i]``, and pixel 0 is the leftmost. Beat ``k`` of a row carries columns ``4k`` to ``4k+3``. A row holds ``WIDTH`` pixels, so ``WIDTH/4`` beats, where ``WIDTH`` is the register of the same name (64 to 2048, a multiple of 32).

``px_sof`` marks the first beat of a frame, which is column 0 of row 0. ``px_eol`` marks the last beat of each row. Rows are counted from the frame's first beat. A frame has no fixed height: it ends where the next frame starts. The pixel at row ``r`` and column ``q`` has the Bayer color ``c = 2*(r mod 2) + (q mod 2)``.

``px_ready`` is low while ``pix_rst_n`` is asserted, until the pixel side has loaded its first configuration after that reset, during memory BIST, while a row is padded (see below) and while the output side is full. With no back-pressure and no padding, ``px_ready`` stays high, except that a narrower frame that follows a wider one at once can see it low for up to 300 cycles within the 500 cycles after the wider frame's last beat, while that frame's binned rows leave.

Beats that arrive after a pixel reset or a BIST exit and before the first ``px_sof`` are accepted and discarded. So are beats that a late-marker rule below discards.

Marker errors
~~~~~~~~~~~~~

Every output row holds exactly ``WIDTH`` pixels, whatever the markers do. The cases below set a sticky bit in the ERROR register.

==============================  ===========  ==================================================================
Case                            ERROR bit    Outcome
==============================  ===========  ==================================================================
``px_eol`` on beat ``k`` with   EOL_EARLY    The row is padded with zero pixels up to ``WIDTH``, with
``k < WIDTH/4 - 1``                          ``px_ready`` low while the pad beats are inserted. The next
                                             accepted beat starts the next row. Pad beats are inserted one
                                             a cycle.
Beat ``WIDTH/4 - 1`` without    EOL_LATE     The row is closed at ``WIDTH``. The following beats are accepted
``px_eol``                                   and discarded up to and including the next beat with ``px_eol``,
                                             or up to a beat with ``px_sof``, which starts a new frame.
``px_sof`` on a beat that is    SOF_MIDROW   The beat is accepted and held. The incomplete row is padded with
not the first of a row                       zero pixels up to ``WIDTH`` (``px_ready`` low meanwhile), and the
                                             held beat then starts the new frame at column 0.
==============================  ===========  ==================================================================

``px_ready`` falls one cycle after the beat that starts padding, so one more beat can be accepted. It is held and processed after the pad beats, and the errors that it causes are set then.

A beat with both ``px_sof`` and ``px_eol`` starts a frame and ends its first row early, so it sets EOL_EARLY. ``px_sof`` on the first beat of a row is always legal, also in the middle of a frame, and also while beats are being discarded. Pad pixels are zero and are part of the image for all three planes.

Stream output
-------------

A beat moves at a rising edge where ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high, it and the other outputs stay unchanged until the beat moves. ``m_axis_tready`` reaches only the output register.

Each beat carries eight pixels of one plane, pixel ``i`` in ``m_axis_tdata[12i+11:12i]`` and pixel 0 leftmost, in raster order within the plane. ``m_axis_tdest`` names the plane. ``m_axis_tlast`` is high on the last beat of each row of the plane and ``m_axis_tuser`` on the first beat of the first row of each frame of the plane.

==========  =====  ============  ===============  =================
Plane       TDEST  Row length    Beats a row      Rows a frame
==========  =====  ============  ===============  =================
Full res    0      ``WIDTH``     ``WIDTH/8``      every input row
2x2         1      ``WIDTH/2``   ``WIDTH/16``     see below
4x4         2      ``WIDTH/4``   ``WIDTH/32``     see below
==========  =====  ============  ===============  =================

Within a plane, beats leave in raster order and a row is never interleaved with another row of the same plane. Between planes the order is free: beats of different planes may interleave at any beat boundary, and a receiver separates them by ``m_axis_tdest``. A plane that the frame's configuration disables sends nothing for that frame.

The full-resolution beat ``j`` of a row carries columns ``8j`` to ``8j+7``, so it is input beats ``2j`` and ``2j+1``.

2x2 plane
~~~~~~~~~

The 2x2 image is again a Bayer image, of half the width and height. Its pixel at row ``Y = 2K + a`` and column ``X = 2m + b`` (``a`` and ``b`` are 0 or 1) has color ``c = 2a + b`` and is the weighted sum of four input pixels of the same color::

    r0 = 4K + a - 2*OFFSET_Y[c]
    q0 = 4m + b - 2*OFFSET_X[c]
    S  = W[c][0]*P(r0, q0)   + W[c][1]*P(r0, q0+2)
       + W[c][2]*P(r0+2, q0) + W[c][3]*P(r0+2, q0+2)
    out = min(4095, (S + 8) >> 4)

``W[c][t]`` are the 5-bit weights of register WEIGHTc and ``OFFSET_X``, ``OFFSET_Y`` the bits of register OFFSET. The weights of a color are meant to add up to 16. Other sums are computed as written and saturated, and ``S`` needs 19 bits.

``P(r, q)`` is the input pixel, with the frame's edge handled by the nearest pixel of the same color: a row above the frame (``r < 0``) reads row ``r + 2``, and a column left of the frame (``q < 0``) reads column ``q + 2``. The offsets only move the footprint up or left, so no tap lies below the live row or right of the row end.

2x2 row ``Y`` is made while input row ``2Y + 2 - (Y mod 2)`` enters (rows 2, 3, 6, 7, 10, 11 and so on), so a frame of ``H`` input rows, ``H`` a multiple of 4, gives ``H/2`` rows. Input rows at the bottom of a frame that complete no 2x2 row are used for nothing but the full-resolution plane.

4x4 plane
~~~~~~~~~

The 4x4 image is the 2x2 image binned once more with equal weights. Its pixel at row ``Y4 = 2*K4 + a`` and column ``X4 = 2*m4 + b`` is::

    Y0  = 4*K4 + a
    X0  = 4*m4 + b
    S4  = B(Y0, X0) + B(Y0, X0+2) + B(Y0+2, X0) + B(Y0+2, X0+2)
    out = (S4 + 2) >> 2

where ``B`` is the 2x2 pixel above after rounding and saturation. The 2x2 values are used whether or not the 2x2 plane is sent. 4x4 row ``Y4`` is made when 2x2 row ``Y0 + 2`` is made, so a frame of ``H`` input rows, ``H`` a multiple of 8, gives ``H/4`` rows of ``WIDTH/4`` pixels.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With all planes enabled, ``WIDTH`` 2048 and ``m_axis_tready`` held high, a row of 2048 pixels enters in 512 cycles and the block keeps ``px_ready`` high. The output then carries 5.25 pixels a cycle on average, below the 8 that the stream can move.

A full-resolution pixel accepted at edge 0, with no back-pressure and no binned beat ahead of it, is presented on the output after edge 5 at the latest. Latency counts from the edge that accepts the pixel to the edge after which its beat is first presented. A word's two input beats are expected on consecutive edges, and a gap between them delays the first half by the gap.

The last rows of every plane leave without further input: a frame's final beats and their ``m_axis_tlast`` are sent while ``px_valid`` is low.

Registers
---------

The registers are on APB3 with 12-bit byte addresses and 32-bit data. Every transfer takes exactly one wait state: ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from flops and are valid in the second access cycle, so that no path runs from an APB input to an APB output. While ``apb_rst_n`` is asserted, and for four ``apb_clk`` edges after its release, ``apb_pready`` stays low, so that the first transfer already reads the synchronized pixel-domain status. ``apb_prdata`` and ``apb_pslverr`` are meaningful only in the cycle in which ``apb_pready`` is high. Bits that the table does not name read as zero and ignore writes.

=======  ================  ======  ==============  =======================================================
Offset   Name              Access  Reset           Fields
=======  ================  ======  ==============  =======================================================
0x000    ID                RO      ``0x47420001``  block identifier
0x004    CTRL              RW      ``0x00000007``  [0] FULLRES_EN, [1] BIN2_EN, [2] BIN4_EN
0x008    WIDTH             RW      ``0x00000800``  [11:0] row width in pixels
0x00C    COMMIT            WO      ``0x00000000``  [0] APPLY, [1] CLEAR_ERRORS; reads as zero
0x010    STATUS            RO      ``0x00000000``  [0] BUSY, [1] LOADED, [2] BIST_ACTIVE, [3] BIST_DONE,
                                                   [4] BIST_FAIL. BIST_DONE and BIST_FAIL show ``mbist_done``
                                                   and ``mbist_fail``. BIST_ACTIVE is high from the entry until
                                                   the exit has ended, also while ``mbist_done`` is high.
0x014    ERROR             RO      ``0x00000000``  [0] EOL_EARLY, [1] EOL_LATE, [2] SOF_MIDROW
0x018    IRQ_EN            RW      ``0x00000000``  [2:0] enables of ERROR[2:0], [3] enable of BIST_DONE
0x01C    FRAME_COUNT       RO      ``0x00000000``  [15:0] frames started, modulo 65536
0x020    BIST_FAIL_MAP     RO      ``0x00000000``  [11:0] one bit a macro
0x040    WEIGHT0           RW      ``0x04040404``  color 0: [4:0] W[0][0], [12:8] W[0][1], [20:16] W[0][2],
                                                   [28:24] W[0][3]
0x044    WEIGHT1           RW      ``0x04040404``  color 1, as WEIGHT0
0x048    WEIGHT2           RW      ``0x04040404``  color 2, as WEIGHT0
0x04C    WEIGHT3           RW      ``0x04040404``  color 3, as WEIGHT0
0x050    OFFSET            RW      ``0x00000000``  [3:0] OFFSET_X of colors 0 to 3, [11:8] OFFSET_Y of colors 0 to 3
=======  ================  ======  ==============  =======================================================

A transfer answers with ``apb_pslverr`` high, and changes nothing, in these cases:

- an address that the table does not list;
- a write to a read-only register;
- a write to WIDTH whose data word, read as a whole, is not a multiple of 32 or lies outside 64 to 2048;
- a write to COMMIT while STATUS.BUSY is high.

Taps in WEIGHTc are ordered top left, top right, bottom left, bottom right, so ``W[c][0]`` multiplies ``P(r0, q0)``. BIST_FAIL_MAP bits 0 to 7 are the line-buffer macros LB0 to LB7, bits 8 and 9 the accumulator macros ACC0 and ACC1, and bits 10 and 11 the staging macros STG0 and STG1.

ERROR, FRAME_COUNT, STATUS bits 1 to 4 and BIST_FAIL_MAP live in the pixel domain and reach the register side through synchronizers, so a read shows them two to three ``apb_clk`` cycles late. FRAME_COUNT counts frames started. A ``px_sof`` beat held behind pad beats counts when its frame starts after them, and one discarded on BIST entry does not count.

``irq`` is high while any ERROR bit or STATUS.BIST_DONE is high together with its IRQ_EN bit. It is driven by a flop of the register domain.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

CTRL, WIDTH, WEIGHT0 to WEIGHT3 and OFFSET are working registers. The pixel domain never reads them directly. A write to COMMIT with APPLY set copies them into a snapshot register, and the snapshot crosses to the pixel domain by a level request and acknowledge. STATUS.BUSY is high from the COMMIT until the acknowledge has returned low, 7 to 10 ``apb_clk`` cycles counted from the start of the COMMIT's first access cycle. CLEAR_ERRORS travels with the same request and clears ERROR in the pixel domain, where an error in the same cycle wins over the clear. A COMMIT with CLEAR_ERRORS alone leaves the pixel side's configuration as it is, and a COMMIT with neither bit set does nothing.

The pixel side keeps the configuration that it loaded last and hands it to each frame when the frame's ``px_sof`` beat is accepted. Every unit switches to it when that frame's first data reaches it, so the tail of the previous frame finishes with the configuration it started with. A configuration applies in full to the first frame whose ``px_sof`` is accepted after STATUS.BUSY has returned low; a frame that starts while BUSY is high gets either the old or the new configuration, never a mix.

A write to a working register while BUSY is high is stored and is not part of the transfer in flight. A COMMIT while BUSY is high is refused with ``apb_pslverr``, and the snapshot keeps its value.

After a pixel reset the pixel side holds no configuration. The register side sees that (STATUS.LOADED low) and sends the snapshot again by the same handshake, with no COMMIT, and STATUS.BUSY is high meanwhile, so a COMMIT then is refused. That snapshot is the last committed configuration, or the reset values if none was committed since the last register reset. ``px_ready`` stays low until this load is done.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain. ``pix_rst_n`` must be held low for at least 4 ``pix_clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles, with both clocks running. Each reset alone leaves the other domain working.

=====================  ================================================================================
Reset                  What is seen
=====================  ================================================================================
``pix_rst_n`` alone    While asserted, ``px_ready``, ``m_axis_tvalid``, ``mbist_done`` and ``mbist_fail``
                       are low, and every frame, BIST and status state of the pixel domain is cleared,
                       with the loaded configuration. The register side keeps its registers and keeps
                       answering; ERROR, FRAME_COUNT, BIST_FAIL_MAP and STATUS bits 1 to 4 read as zero
                       within 3 ``apb_clk`` cycles. After release the snapshot is loaded again, then
                       ``px_ready`` rises and input resumes at the next ``px_sof``.
``apb_rst_n`` alone    While asserted, ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq`` are
                       low and the registers return to their reset values. ERROR, FRAME_COUNT,
                       BIST_FAIL_MAP and STATUS bits 1 to 4 keep showing the pixel domain's values
                       once the reset ends. The pixel domain goes on with the configuration it holds,
                       without a break in traffic. A configuration transfer cut by the reset leaves
                       the pixel side with the old or the new configuration, never a mix. A transfer
                       set up in the first four ``apb_clk`` edges after the release finishes at the
                       sixth, and the pixel side keeps its configuration until the next COMMIT.
Both                   Both sides return to their reset state. After release the pixel side loads the
                       reset configuration and input resumes at the next ``px_sof``.
=====================  ================================================================================

Memory BIST
-----------

Raising ``mbist_en`` starts a March C- test of all twelve macros in parallel at the pixel clock, with a solid and a checkerboard background. The test makes ten accesses to each of the 256 words in each background, one a cycle, so ``mbist_done`` rises no sooner than 5,120 ``pix_clk`` cycles after ``mbist_en``. ``mbist_en`` is synchronized, so it may change at any time, and it is meant to stay high until ``mbist_done`` rises.

On entry ``px_ready`` falls and the frame in progress is aborted: a beat already presented on the stream stays until it is accepted, and every beat not yet presented is dropped, of earlier frames too. The beats accepted in the last two cycles before ``px_ready`` falls are discarded. ``mbist_done`` and ``mbist_fail`` fall, STATUS.BIST_ACTIVE rises, and the test starts. When it is complete, ``mbist_done`` rises and ``mbist_fail`` shows whether any macro failed; BIST_FAIL_MAP gives the macros. Both outputs hold until the next entry or a pixel reset.

Lowering ``mbist_en`` ends BIST, also before ``mbist_done``. The macros return to functional use, the frame state (line-buffer rows, accumulator rows, staging contents and row descriptors, partly built beats) is cleared, ``px_ready`` rises and input resumes at the next ``px_sof``. An exit before ``mbist_done`` leaves ``mbist_done`` and ``mbist_fail`` low and BIST_FAIL_MAP zero, since results are kept only when the test completes. BIST never changes the configuration. A pulse that the synchronizer sees acts as an entry and an exit. ``px_ready`` rises within 24 ``pix_clk`` cycles after ``mbist_en`` falls.

The macro datasheet allows no access in the cycle before and after its A_BIST_EN pin changes. The block keeps both of the macro's ports idle in those cycles.

Scan test
---------

With ``test_mode`` high, the register domain runs on ``pix_clk`` through a clock mux and both reset synchronizers pass their reset pin straight through. ``scan_en`` high shifts eight chains, ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop, at 25 MHz. The macros are not in the chains. With ``test_mode`` low, ``scan_en`` must be low. In test mode the register side's cycle counts are free.

Macro clock gating
------------------

Every macro's clock is gated, so a macro is clocked only around its own accesses, in BIST, in reset and in scan shift. The rules below can be seen at each macro's A_CLK and A_MEN pins and so in the block's power. A frame's planes are those of the configuration that it started with, and a frame has drained when the last beat of each of its planes has been accepted. The line-buffer macros are LB0 to LB7, the accumulators ACC0 and ACC1 and the staging macros STG0 and STG1.

=====  =========================  ================================================================================
Rule   Condition                  Seen at the macro pins
=====  =========================  ================================================================================
G1     ``pix_rst_n`` low          Every macro clock passes every ``pix_clk`` edge.
G2     ``pix_rst_n`` rises        At most the first two ``pix_clk`` edges pass. After them, no macro sees a clock
                                  edge until the first beat of a frame is taken.
G3     Vertical blanking          From the edge at which a frame has drained until the next frame's first beat is
                                  taken, no macro sees a clock edge.
G4     BIN2_EN and BIN4_EN both   In a frame that starts after the frames before it have drained, no macro sees a
       off                        clock edge from its first beat until the next frame's first beat is taken.
G5     BIN4_EN off                In such a frame, ACC0 and ACC1 see no clock edge.
G6     BIN2_EN or BIN4_EN on      In a frame of eight rows or more, every line-buffer and staging macro sees clock
                                  edges and accesses (A_MEN high). With BIN4_EN on, ACC0 and ACC1 do too.
G7     BIST entry                 A macro samples A_MEN low at the four A_CLK edges before the edge at which it
                                  first samples A_BIST_EN high, and at every edge while A_BIST_EN is high.
G8     ``test_mode`` and          Every macro clock passes every ``pix_clk`` edge.
       ``scan_en`` high
=====  =========================  ================================================================================

G3 to G6 assume that no BIST, reset or scan shift comes between. G7 holds because functional accesses stop at the edge where BIST takes the request, five ``pix_clk`` edges before A_BIST_EN rises at the macros.

Shared resources
----------------

=================================  ================================================================================
Requests that meet                 Outcome
=================================  ================================================================================
Two updates of one accumulator     The second takes the first one's result by forwarding, so the word ends equal
word in consecutive cycles         to both updates applied in order. Not visible at the ports except as a correct
                                   4x4 plane.
Staging write and read             Writes and reads take alternate cycles, so neither waits on the other.
Full-resolution and binned beats   The full-resolution beat goes first. A beat once presented is finished before
ready together                     any other. The order between the 2x2 and 4x4 planes is free.
COMMIT while BUSY                  Refused with ``apb_pslverr``; the snapshot keeps its value.
Working register write while BUSY  Stored; not part of the transfer in flight.
CLEAR_ERRORS and a new error in    The error stays set.
the same cycle
COMMIT and ``px_sof``              See Configuration commit: old or new configuration, never a mix.
``mbist_en`` during a COMMIT       The commit finishes normally.
Pixel reset during BIST            BIST is abandoned, ``mbist_done`` and ``mbist_fail`` are low. A
                                   request still high at the release starts a new test.
=================================  ================================================================================

Speed grade 160 MHz
-------------------

Release 2.0 has the function of release 1.1 and the ports, pins and abstract of release 1.0. Only the pixel clock's period and the insertion delay change at the ports.

========================================  =====================  =====================
Item                                      Release 1.0 and 1.1    Release 2.0
========================================  =====================  =====================
``pix_clk`` period, func and bist         7.1429 ns (140 MHz)    6.25 ns (160 MHz)
``pix_clk`` period, shift and capture     40 ns                  40 ns
``px_*`` input and output delay outside   4.643 ns               4.643 ns
``m_axis_*`` delay outside                3.214 ns               3.214 ns
``scan_*``, ``test_*``, ``mbist_*``       3.571 ns               3.571 ns
``apb_*``, ``irq``                        10 ns                  10 ns
Insertion delay, slow corner              2.50 ns                2.58 ns
Insertion delay, fast corner              1.04 ns                1.07 ns
========================================  =====================  =====================

The outside delays count from the mean ``pix_clk`` arrival at the block's registers, so the chip must clock its registers on these ports one insertion delay after the block's ``pix_clk`` pin. Every cycle count, register and reset length is the same in both releases.

Low-power grade, release 2.1
----------------------------

Release 2.1 is release 2.0 with its idle register banks behind clock gates. Nothing changes at the ports or in the registers, in any cycle: every port, register, reset value, cycle count and latency is that of releases 1.1 and 2.0, and the locked testbench checks this unchanged. The periods, the outside delays of every port and the abstract are release 2.0's. The power on the sustained workload and the insertion delay change, and both are hand-off figures (``doc/integration.rst``).

=========================================  =====================  =====================
Item                                       Release 2.0            Release 2.1
=========================================  =====================  =====================
``pix_clk`` period, func and bist          6.25 ns                6.25 ns
Outside delays of every port               as in the table above  unchanged
Power, sustained workload, typical corner  60.56 mW               at most 48.0 mW
Insertion delay, slow corner               2.58 ns                at most 2.73 ns
Port paths at sign-off                     met                    0.05 ns of setup and hold
=========================================  =====================  =====================

The chip balances its registers on these ports to release 2.1's own insertion delay, taken from its timing models, as it did for release 2.0.

Release 2.2
-----------

Release 2.2 is release 2.1 with the memory BIST results cleared at an exit before ``mbist_done``, so that such an exit leaves ``mbist_done``, ``mbist_fail``, STATUS bits 2 to 4 and BIST_FAIL_MAP zero, as Memory BIST states. In releases 1.0 to 2.1 an exit that the synchronizer takes in the last eight cycles before ``mbist_done`` would rise (``mbist_en`` falling 3 to 10 ``pix_clk`` cycles before it) leaves ``mbist_fail``, STATUS.BIST_FAIL and BIST_FAIL_MAP as the test found them, until the next entry. Everything else at the ports and in the registers, ID included, is that of release 2.1, as are the periods, the outside delays and the abstract.
