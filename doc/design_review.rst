Zebulon-BGS design review
=========================

The plan was read against the requirements by reviewers who had no part in it. They worked
concrete cases through it and recomputed its budgets. Each finding below names the failing
case, the fix now in the specification (``doc/plan.rst`` and ``doc/interface.rst``) and the
test or run that must show it. Rows 11 to 15 come from a second reading of the plan.

Also checked and found sound: the 0.178 pixel-per-cycle and 71% AXI4 figures, the macro
sizes with their left-edge M4 pins and 220 ps access, the line-buffer schedule for every
``N_EVAL``, the 16-pixel minimum width against the update latency, the line-buffer read
path (about 645 of 913 ps), the lane area at 46%, the lane's share of the IR drop, about
730 lane pins on one edge, and the ECO cell budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Frame-end deadlock. The last pixel of a frame waited for model ``x + 1``, which is
       model 0 of the next frame, and that read waits for every write response of this
       frame. Every lane stopped at the end of its first frame.
     - serious
     - In the last column the right neighbor is absent and the lane never waits for the
       next model.
     - Lane and top bench runs with three or more back-to-back frames, a one-row frame and
       a 16-pixel-wide frame.
   * - 2
     - Configuration taken at two moments. The top started frame ``f + 1`` with the old
       height while the lane loaded a new one at its start of frame, and 933,888 models
       went out of step for good.
     - serious
     - A commit bit sends the whole group. The top latches a lane's copy at that lane's
       frame start, before its first read, and the lane loads ``cfg_`` when it takes the
       ``tuser`` pixel.
     - Top bench: writes of size, thresholds and INIT during blanking and mid-frame, then
       frames checked against the reference model.
   * - 3
     - Model queues too shallow. A four-entry lane FIFO with a five to eight cycle credit
       loop and R beats given priority gave 3.4 to 3.6 cycles per pixel instead of 3.
     - serious
     - An R write queue in front of the read-ahead buffers with lane reads first, a W
       staging FIFO, and lane FIFOs of at least round trip / ``SLOTS`` + 1 entries.
     - Lane bench ``cycles_per_pixel`` at most 3.0 with the top's latency; top bench
       ``pixels_per_cycle`` with four busy lanes.
   * - 4
     - Bursts past the frame end. With fixed 8-beat bursts a 100 x 75 frame read four
       models beyond its end and a flush wrote past the lane's region.
     - serious
     - The last burst of a frame carries only the models that remain.
     - Top bench: a 17 x 3 frame and then a normal frame, with every AXI4 address checked
       against the lane's region.
   * - 5
     - ``rst_n`` alone in mid-traffic left stale R beats and B responses, a short W burst
       and a wrapped response count, so the frame barrier never cleared.
     - serious
     - ``rst_n`` is the reset of every clk-domain interface, so the AXI4 and stream peers
       reset with it. STOP quiesces a lane without a reset.
     - Top bench: ``rst_n`` in mid-traffic with the peers reset, then an access in the
       first cycle after the reset.
   * - 6
     - Handshake state after a one-domain reset. The receiver compared the synchronized
       toggle with its own reset value, so after an odd or even number of transfers the
       lanes either reloaded or stayed on defaults while the registers read otherwise.
     - serious
     - Either reset clears both ends of every handshake, each reset being synchronized into
       the other domain, and the register block then sends the configuration again.
     - Top bench: each reset alone after odd and even transfer counts, at minimum length,
       and in each cycle of a transfer, with the configuration in force read back through
       behaviour.
   * - 7
     - Malformed stream. Models carry no coordinate, so an early ``tlast`` or a ``tuser``
       after row 500 put the lane and the top's model count out of step for good.
     - serious
     - The lane holds every frame to the configured size: extra pixels dropped, short rows
       completed by pass-through, extra rows dropped, each event counted. A cut frame is
       handled by row 14.
     - Lane and top bench runs with early and late ``tlast``, early ``tuser`` and extra
       rows, then a normal frame checked against the reference model.
   * - 8
     - Clock latency against the output budgets. Balancing top registers to the far lane
       put the port registers 425 to 650 ps after the clock pin.
     - serious
     - Port budgets count from the mean arrival at the top's registers. Insertion delay is
       capped at about 150 ps in a lane and 350 ps in the top, with port registers within
       30 ps of the mean.
     - Sign-off port budgets in ``func``, and the clock report script at every corner.
   * - 9
     - Strips too narrow. At H = 420 um a strip was 29 um and two model buses filled 97% of
       its east-west tracks.
     - serious
     - Each strip is sized from its track count at about 75% use (about 38 um), so H is
       about 440 um.
     - Top global route with no overflow in the strips, and the floorplan check script.
   * - 10
     - Engine margin overstated. Four lanes at one pixel per three cycles need 1.33 beats
       per cycle from channels that carry 1.0.
     - minor
     - The plan states 1.0 pixel per cycle as the engine's limit and a margin of 1.4.
     - Top bench ``pixels_per_cycle`` (goal at least 0.72).
   * - 11
     - R write queue overflow. After a memory stall one lane's bursts return back to back
       while its reads take every third buffer cycle, so a four-entry queue overflows in
       the second burst with ``rready`` held high.
     - serious
     - One shared eight-entry R write queue, and ``rready`` falls while it holds more than
       four entries, which covers the four cycles of register latency.
     - Top bench run with a memory stall followed by back-to-back bursts of one lane.
   * - 12
     - Configuration and STOP too late. The next frame started, and latched the old
       configuration, as soon as the previous frame's writes were in, before any pixel
       had arrived, so a size change or STOP made in blanking missed it.
     - serious
     - A frame starts only when its ``tuser`` pixel waits at the top's input. STOP acts at
       once and cuts an open frame.
     - Top bench: configuration and STOP written in blanking and mid-frame.
   * - 13
     - A short row in an initialization frame waited for models that are never read, or
       wrote arbitrary data with the valid flag set.
     - serious
     - Each missing pixel of an initialization frame is written as an all-zero model
       (valid = 0), and invalid neighbors are absent.
     - Lane bench initialization run with a short row.
   * - 14
     - Completing a cut frame by pass-through held the live sensor off for about 6 ms
       (3.1 million models at the AXI4 rate left by the other lanes).
     - serious
     - On a cut only the traffic in flight is drained, models not yet read stay untouched,
       the result frame ends early and the next frame starts. A cut initialization frame
       is followed by another.
     - Lane and top bench cut runs, mid-row and at a row boundary, then a normal frame.
   * - 15
     - The configuration sent again after ``rst_n`` could include staged writes that were
       never committed (a new base with the old size).
     - serious
     - The committed copy is kept apart from the staged registers, and only it is sent
       again after ``rst_n``. After ``hresetn`` the reset values are sent.
     - Top bench: a staged, uncommitted write and then ``rst_n``, with the next frame's
       base and size checked.
