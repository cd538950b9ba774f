Zebulon-BGS interface
=====================

This document gives everything that can be seen at the ports of ``bgs_top`` and ``bgs_lane``
and in the register block. It is written so that a testbench can be built from it alone.
The arithmetic that turns pixels and models into flags and new models is in the
specification (``doc/plan.rst``, "Model word" and "Arithmetic").

Clocks and resets
-----------------

============  ======  ===================================================================
port          dir     meaning
============  ======  ===================================================================
``clk``       in      core clock, 1.06 GHz (0.943 ns); every AXI4, stream and lane port
``rst_n``     in      clk-domain reset, active low, asynchronous to both clocks
``hclk``      in      fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``
``hresetn``   in      hclk-domain reset, active low, released on an ``hclk`` edge
============  ======  ===================================================================

Each reset must be held low for at least 16 ``hclk`` cycles (40 ns at 400 MHz), whichever
reset it is. That covers the two-flop synchronizers in both directions and the clearing of
every handshake between the domains as long as a ``clk`` period is at most four ``hclk``
periods. Within that bound the clocks may have any ratio, each at or below its rated
frequency. Either clock may stop while both resets are high. Commits and status snapshots
then wait for it, and the 64-cycle age of status holds only while ``clk`` runs.

The resets may be asserted in any order and at any time, also in the middle of traffic.
``rst_n`` is asynchronous to both clocks and enters a two-flop synchronizer, so it may also
be released at any time. ``hresetn`` may fall at any time, asynchronously to ``hclk``, and is
released on a rising ``hclk`` edge, as the AHB-Lite protocol requires (within the fabric's
input budget of 1.1 ns after the edge). It reaches only its two-flop synchronizer, and no
flop is reset by the pin itself.

From the third rising ``clk`` edge after ``rst_n`` falls until it is released, every
clk-domain ready or credit output is low, ``res_tvalid`` and every AXI4 valid output are low,
and ``bready`` and ``rready`` are low. The peers are reset with ``rst_n``, and every VALID is
low long before the release.

The AHB-Lite phase and response flops (``ahb_hreadyout``, ``ahb_hresp`` and the two phase
flops) have no reset. The master drives HTRANS IDLE while HRESETn is low, as AHB-Lite
requires, so by the second rising ``hclk`` edge after ``hresetn`` falls ``ahb_hreadyout`` is
high and ``ahb_hresp`` is OKAY, and they answer a transfer in the first cycle after the
release. A transfer in progress when ``hresetn`` falls is either completed whole or cleared
whole by the synchronized reset two or three ``hclk`` edges later. No transfer is applied in
part, and the clk side receives only a whole committed group or the reset group.

What each reset does:

``rst_n`` alone
  Every clk-domain register is cleared: lanes, AXI4 masters, model buffers, pixel and result
  slices and the clk end of both handshakes. By the AMBA rule the AXI4 and stream peers are
  reset with ``rst_n``, so no response of an earlier request arrives afterwards. The hclk side
  sees the reset through a synchronizer, clears its own end of both handshakes, and then sends
  the last committed configuration group again (not any staged write since that commit).
  The register values read over AHB-Lite do not change. Status registers read zero once the
  first snapshot after the reset has arrived. After ``rst_n`` every lane discards pixels
  until the next start of frame (a pixel with ``tuser``).

``hresetn`` alone
  The register block returns to its reset values, the staged and the committed configuration
  included, and the hclk end of both handshakes is cleared. The clk side sees the reset
  through a synchronizer and clears its end of both handshakes. The register block then
  sends the reset values as a new committed group. A lane in the middle of a frame
  finishes that frame with its latched configuration; the reset values apply from the next
  frame start of each lane.

Both together
  Everything above. The first frame of each lane after the resets runs in initialization
  mode, because INIT resets to 1.

The first AHB-Lite access may be in the first ``hclk`` cycle after ``hresetn`` is released,
and the first stream or AXI4 transfer in the first ``clk`` cycle after ``rst_n`` is released.

Top ports
---------

Every top port is registered at the pin: an input reaches a flop and an output leaves a
flop, with no logic between two ports. Some inputs pass through a little logic on the way to
their flop. The next cycle's ``ahb_hreadyout`` and ``ahb_hresp`` are decided from the
address-phase pins, so that the ERROR response takes exactly two cycles. ``axi_arready``,
``axi_awready``, ``axi_wready`` and ``res_tready`` steer the hold logic of their output
registers, because a sender whose ready is registered as well cannot meet the AXI rule that
data holds until it is taken. An AR or AW request loads only into an empty output register,
so each channel issues a request at most every other cycle. The scan ports are not
registered, since a scan flop at the pin would corrupt shifting.

AXI4 master (``clk``)
~~~~~~~~~~~~~~~~~~~~~

Only the signals below exist. The NoC port ties the rest: AxSIZE is 32 bytes (5), AxBURST is
INCR, AxCACHE, AxPROT, AxLOCK and AxQOS are zero, and WSTRB is all ones.

==================  ===  =====  =================================================
port                dir  width  meaning
==================  ===  =====  =================================================
``axi_arvalid``     out  1
``axi_arready``     in   1
``axi_arid``        out  2      lane number
``axi_araddr``      out  40     byte address, 256-byte aligned
``axi_arlen``       out  8      beats minus one, 0 to 7
``axi_rvalid``      in   1
``axi_rready``      out  1      high out of reset (see the R write queue below)
``axi_rid``         in   2
``axi_rdata``       in   256    one model
``axi_rresp``       in   2      SLVERR or DECERR marks the model invalid
``axi_rlast``       in   1
``axi_awvalid``     out  1
``axi_awready``     in   1
``axi_awid``        out  2      lane number
``axi_awaddr``      out  40
``axi_awlen``       out  8
``axi_wvalid``      out  1
``axi_wready``      in   1
``axi_wdata``       out  256
``axi_wlast``       out  1
``axi_bvalid``      in   1
``axi_bready``      out  1      high out of reset
``axi_bid``         in   2
``axi_bresp``       in   2
==================  ===  =====  =================================================

Model ``i`` of a frame (``i = y * WIDTH + x``) of lane ``n`` lives at byte address
``BASE(n) + 32 * i``. A frame moves exactly ``WIDTH * HEIGHT`` models, unless it is cut
(see "Lane frame rules"). Reads and writes are INCR bursts of 8 beats starting at a multiple
of 256 bytes, so no burst crosses a 4 KB boundary. The last burst of a frame carries only
the models that remain (``len`` = remaining - 1), so nothing is read or written beyond
``BASE(n) + 32 * WIDTH * HEIGHT``. After a cut, the remaining reads carry only the models
that the lane still needs, so the last may be shorter than 8 beats.

Ordering and arbitration:

- Read bursts of the four lanes are issued round-robin among the lanes that can issue.
  A lane can issue when its read-ahead buffer has room for the whole burst, counting all
  outstanding beats. Write bursts are arbitrated round-robin in the same way.
- W beats follow the order of AW requests, and a burst's beats go out back to back unless
  ``wready`` is low.
- Read data may return in any order between IDs; within one ID it returns in order, as AXI4
  requires.
- A frame's first model read is issued only after every write response of the same lane's
  previous frame has returned. Reads of one lane never overtake its own writes to the same
  address.
- A read beat with RRESP of SLVERR or DECERR is stored with its valid bit (bit 214)
  cleared, so the lane initializes that model from its pixel. A write response with an error
  is counted and otherwise ignored. Both are counted in the lane's AXI_ERR register.
- R beats of all lanes enter one eight-entry write queue. The beat at its head is written
  into its lane's read-ahead buffer in the cycle in which it reaches the head (a beat that a
  cut has made unneeded is dropped there instead), whatever the order of the beats, so the
  queue never holds more than one beat. ``axi_rready`` is lowered only when the queue holds
  more than four entries (four beats can still land while the low level travels through the
  registers), so it stays high out of reset.

Pixel inputs, AXI4-Stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four streams, ``pix0_`` to ``pix3_``, one for each lane.

===================  ===  =====  =================================================
port                 dir  width  meaning
===================  ===  =====  =================================================
``pixN_tvalid``      in   1
``pixN_tready``      out  1
``pixN_tdata``       in   24     ``[7:0]`` Y, ``[15:8]`` Cb, ``[23:16]`` Cr
``pixN_tuser``       in   1      first pixel of a frame
``pixN_tlast``       in   1      last pixel of a row
===================  ===  =====  =================================================

Pixels arrive left to right, rows top to bottom. Only the upper four bits of Cb and Cr are
used (``tdata[15:12]`` and ``tdata[23:20]``). A transfer is taken in every cycle in which
``tvalid`` and ``tready`` are both high. ``tready`` may be low for any number of cycles.

Result output, AXI4-Stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =================================================
port                dir  width  meaning
==================  ===  =====  =================================================
``res_tvalid``      out  1
``res_tready``      in   1
``res_tdata``       out  32     foreground flags of 32 consecutive pixels
``res_tid``         out  2      lane number
``res_tuser``       out  1      first beat of a frame
``res_tlast``       out  1      last beat of a row
==================  ===  =====  =================================================

Bit ``b`` of beat ``k`` of a row is the flag of pixel ``x = 32 * k + b``, so bit 0 is the
leftmost pixel of the beat. A row has ``ceil(WIDTH / 32)`` beats and its last beat has
``tlast``; bits beyond ``WIDTH - 1`` are zero. A flag is 1 for foreground. As an example,
a row of 40 pixels in which only pixels 1 and 33 are foreground gives two beats,
``0x00000002`` and then ``0x00000002`` with ``tlast``.

Beats of different lanes may interleave, as AXI4-Stream allows for streams of different
``tid``: the merge arbitrates round-robin among the lanes beat by beat, and the consumer
separates the rows by ``tid``. Within a lane, beats and rows come out in order. A cut frame
ends its result frame early (see "Lane frame rules").

AHB-Lite slave (``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ===============================================
port                   dir  width  meaning
=====================  ===  =====  ===============================================
``ahb_hsel``           in   1
``ahb_haddr``          in   12     byte address within the 4 KB register window
``ahb_htrans``         in   2      IDLE and BUSY are ignored
``ahb_hwrite``         in   1
``ahb_hsize``          in   3      only 2 (32 bits) is accepted
``ahb_hwdata``         in   32
``ahb_hready``         in   1
``ahb_hreadyout``      out  1
``ahb_hrdata``         out  32
``ahb_hresp``          out  1      0 OKAY, 1 ERROR
=====================  ===  =====  ===============================================

Every NONSEQ or SEQ transfer gets one wait state: ``hreadyout`` is low in the first cycle of
its data phase and high in the second, with read data valid in the second. A transfer with
``hsize`` other than 2 gets the two-cycle ERROR response and has no effect. ``haddr[1:0]``
is ignored. A write to a read-only or unmapped address is ignored with OKAY; a read of an
unmapped address returns zero.

Test ports
~~~~~~~~~~

==================  ===  =====  =================================================
port                dir  width  meaning
==================  ===  =====  =================================================
``test_mode``       in   1      1 in every test mode: bypasses the reset synchronizers
``scan_en``         in   1      1 shifts the chains, and opens every clock gate
``scan_in``         in   22     chain inputs
``scan_out``        out  22     chain outputs
==================  ===  =====  =================================================

Chains 0 to 15 run through the lanes (chain ``4 n + k`` is chain ``k`` of lane ``n``),
chains 16 to 20 hold the top's clk-domain flops and chain 21 its hclk-domain flops. In
functional mode ``test_mode`` and ``scan_en`` are 0 and the scan outputs carry no meaning.

Register map
------------

Registers are 32 bits wide. Fields not listed read zero and ignore writes. Each lane ``n``
has its block at ``0x100 + 0x40 * n``.

=============  ==========  ====  ============================================================
address        name        type  fields
=============  ==========  ====  ============================================================
0x000          ID          RO    0x5A42_0001
0x004          CTRL        RW    [0] COMMIT: write 1 to send the staged group; reads 1 while
                                 a commit is in progress or waiting, and after either reset,
                                 until the clk side has taken the group that the block sends
                                 by itself
0x008          STATE       RO    [3:0] lane idle flags, [8] commit busy (same as CTRL[0])
lane + 0x00    BASE_LO     RW    [31:8] model base address bits 31:8; [7:0] read zero
lane + 0x04    BASE_HI     RW    [7:0] model base address bits 39:32
lane + 0x08    SIZE        RW    [11:0] WIDTH, [27:16] HEIGHT
lane + 0x0C    THRESH      RW    [11:0] T_OWN, [25:16] T_NB
lane + 0x10    MODE        RW    [0] INIT, [1] STOP, [15:8] BW_INIT_Y, [19:16] BW_INIT_C,
                                 [27:24] BW_FLOOR (reserved: reads zero in this revision)
lane + 0x20    FRAMES      RO    [15:0] frames completed (wraps)
lane + 0x24    EVENTS      RO    [7:0] short rows, [15:8] long rows, [23:16] cut frames,
                                 [31:24] pixels dropped outside a frame (each wraps)
lane + 0x28    AXI_ERR     RO    [7:0] read responses with an error, [15:8] write responses
                                 with an error (each wraps)
=============  ==========  ====  ============================================================

Reset values: BASE 0, WIDTH 2048, HEIGHT 1536, T_OWN 384, T_NB 128, INIT 1, STOP 0,
BW_INIT_Y 16, BW_INIT_C 2. WIDTH is taken into 16 to 2048 and HEIGHT into 1 to 4095 when it
is written, and reads back as taken (a write of 8 reads back 16).

The configuration group
~~~~~~~~~~~~~~~~~~~~~~~

The RW registers of all four lanes form one group. A write changes only the staged copy,
which software reads back. Writing COMMIT copies the whole staged group into the committed
copy, which is kept apart in the hclk domain, and sends it to the clk domain through a
toggle handshake that holds the data stable until it is taken. COMMIT reads 1 until the clk
side has taken the group. A COMMIT written while one is in progress is kept (one deep) and
performed when the first completes, so no commit is lost.

In the clk domain each lane's configuration has one load point. The top latches the
committed copy for lane ``n`` when it starts that lane's frame, which happens when a pixel
with ``tuser`` is waiting at the lane's input, the lane's previous frame is complete and its
write responses are in, STOP is 0, and a group has arrived since the last reset of either
domain. The latch comes before the first model read and
before the ``tuser`` pixel is passed to the lane, and the lane loads its ``cfg_`` inputs when
it takes that pixel. A commit that has completed (COMMIT reads 0) before a frame's first
pixel arrives at the top therefore applies to that frame, and one whose group arrives after
the frame has started applies to the next. A commit in progress while the frame starts
applies to one of them, whole.

INIT asks for one frame in initialization mode. Each committed group that has INIT = 1 sets
the lane's init request; the next frame that starts runs in initialization mode (no model is
read), and the request is cleared when that frame completes without a cut. A cut
initialization frame is therefore followed by another one. A group with INIT = 1 that
arrives while a frame is open asks for the next frame as well.

STOP takes effect as soon as the group arrives, not at a frame start. A lane with STOP = 1
that is in a frame has that frame cut at once (as if a new ``tuser`` had arrived, without
further pixels), unless every row of the frame has already passed to the lane, in which case
the frame simply completes, and then starts no frame and drops every pixel at its input (``tready`` stays
high) until a group with STOP = 0 arrives. The lane's idle flag in STATE then reads 1. After
STOP returns to 0, the lane waits for the next pixel with ``tuser``.

Status
~~~~~~

The clk side sends a snapshot of every status counter and idle flag to the hclk side through
a second toggle handshake, again and again, so a read returns a value at most 64 ``hclk``
cycles old.

Lane frame rules
----------------

Frames are held to the configured WIDTH and HEIGHT, because models carry no coordinate. Rows
are delimited by ``tlast`` and frames by ``tuser``.

- A row longer than WIDTH: the pixels beyond WIDTH are dropped up to and including ``tlast``.
  One long-row event is counted.
- A row shorter than WIDTH (``tlast`` on pixel ``x < WIDTH - 1``): the missing pixels
  ``x + 1`` to ``WIDTH - 1`` are completed by writing their models back unchanged, with zero
  flags. In an initialization frame, where no models were read, each missing pixel's model is
  written as all zeros (valid = 0), so the next frame initializes it from its pixel. One
  short-row event is counted. A short row is completed in full even when the next frame's
  ``tuser`` follows at once, and it gives all its result beats and writes back all WIDTH
  models.
- After HEIGHT rows the frame is complete. The last row ends at its ``tlast`` or at its
  WIDTH-th pixel, whichever comes first. Further pixels are dropped until the next ``tuser``,
  and each dropped pixel counts as a dropped pixel. An overlong last row counts no long-row
  event.
- A ``tuser`` before HEIGHT rows are complete cuts the frame. The pixels that the lane has
  taken are finished and their models written. Models of the frame that were read but not yet
  used are discarded, no further models of that frame are read, and the models not yet read
  stay untouched in DRAM. The result frame ends early: the open result row ends with the
  beat that holds its first missing pixel, with zero flags from that pixel on and ``tlast``
  (after exactly 32 pixels of a row that is an all-zero beat). With no pixel of the open row
  passed, no beat is added. The last pixel taken before the cut still has its right
  neighbor, whose model the top delivers. One cut-frame event is counted. The ``tuser`` pixel
  then starts the next frame as soon as the cut frame's write responses are in.
- Pixels that arrive while no frame is open (after a reset, after a complete frame, or while
  STOP is set) and have no ``tuser`` are dropped and counted. A ``tuser`` pixel dropped under
  STOP is not counted.

Requests that meet on one resource
----------------------------------

================================  ==============================================================
where                             outcome
================================  ==============================================================
read-ahead buffer port            the R beat at the queue head wins; the lane's read waits
writeback buffer port             the lane's write wins; the W staging FIFO reads in free cycles
line-buffer port                  one read and one write per pixel, in different cycles of the
                                  pixel's slots, so they never meet
AXI4 AR and AW                    round-robin among the lanes, one burst per grant
result merge                      round-robin among the lanes, beat by beat
register write against commit     a write after the COMMIT transfer goes to the next commit
register write against frame      the frame takes the last group to arrive before its start
COMMIT during a commit            kept and performed next (one deep)
STOP against a frame start        a group with STOP = 1 that arrives in the same cycle as a
                                  start wins: the frame does not start
================================  ==============================================================

Lane ports
----------

Every lane port is driven from a flop and captured by a flop inside the lane, and every lane
port lies on one edge of the lane. All streams into and out of the lane use credits: the
sender holds a count that starts at the receiver's depth after reset, sends a beat only with
a credit, and the receiver returns one credit (a one-cycle pulse) for each beat that it
frees.

====================  ===  =====  ===========================================================
port                  dir  width  meaning
====================  ===  =====  ===========================================================
``clk``               in   1
``rst_n``             in   1      synchronous, from the top's reset synchronizer
``pix_valid``         in   1      a pixel or a cut marker
``pix_data``          in   24     as ``pixN_tdata``
``pix_user``          in   1      first pixel of a frame
``pix_last``          in   1      last pixel of a row
``pix_cut``           in   1      marker with no pixel: the open frame is cut
``pix_credit``        out  1      four credits
``mdl_rd_valid``      in   1      one model, in frame order
``mdl_rd_data``       in   256
``mdl_rd_credit``     out  1      four credits
``mdl_wr_valid``      out  1      one updated model, in frame order
``mdl_wr_data``       out  256
``mdl_wr_end``        out  1      one-cycle marker after the last model of a frame, complete
                                  or cut, never in the same cycle as ``mdl_wr_valid``
``mdl_wr_credit``     in   1      four credits
``res_valid``         out  1      one result beat
``res_data``          out  32
``res_user``          out  1
``res_last``          out  1
``res_credit``        in   1      two credits
``cfg_width``         in   12     stable from a frame start to its end
``cfg_height``        in   12
``cfg_t_own``         in   12
``cfg_t_nb``          in   10
``cfg_init``          in   1
``cfg_bw_init_y``     in   8
``cfg_bw_init_c``     in   4
``cfg_bw_floor``      in   4      present and unread in this revision (ECO 2)
``sts_idle``          out  1      no frame open
``sts_frames``        out  16
``sts_short_rows``    out  8
``sts_long_rows``     out  8
``sts_cut_frames``    out  8
``sts_dropped``       out  8
``scan_en``           in   1
``test_mode``         in   1
``scan_in``           in   4
``scan_out``          out  4
====================  ===  =====  ===========================================================

The top decides frame starts and cuts, because it alone sees the next ``tuser`` pixel while
the lane is still busy. It counts the rows (``tlast``) that it has passed to the lane in the
open frame. A ``tuser`` pixel that reaches the head of its input while fewer than HEIGHT
rows have passed makes the top send a ``pix_cut`` marker and stop the frame's reads. The
lane still needs the models of the pixels that were passed to it before the marker, and the
right neighbor of the last of them, so the top goes on delivering models up to that one
(``rows * WIDTH + passed + 1`` models in all, where ``passed`` pixels of the open row went
to the lane, at most ``rows * WIDTH + WIDTH`` and at most the frame's end) and drops every
model beyond that, in its buffer or still arriving. With no pixel of the open row passed,
the count is ``rows * WIDTH``. It then waits until all model credits of the lane have come back, which
shows that the lane has used or discarded every model that was sent. The top passes the ``tuser`` pixel on only after the cut frame's
``mdl_wr_end`` and its write responses, and after it has latched the next frame's
configuration. The lane therefore sees at most one open frame at a time, and no model of an
old frame arrives after a new frame's ``tuser`` pixel.
