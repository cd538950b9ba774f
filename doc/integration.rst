Zebulon-BGS chip integration
============================

The engine goes to the chip as one hard block, ``bgs_top``. It is an L-shaped layout with
the top's own logic, twelve model-buffer SRAMs and four copies of the hardened lane
``bgs_lane``, whose layouts are merged into the top's GDS. The chip places ``bgs_top`` alone.
The lane's own views are handed over as well, for flat timing and for reading the top's
layout. ``make handoff`` writes every view with a manifest (``flow/README.rst``, "Hand-off
and sign-off"). The design is signed off at ``addf713``: one ``make signoff`` from a clean checkout of it
(run 027) gave SIGNOFF PASS at every level of the three revisions, and every own script
passed. The later commits change the top bench and the ECO patches' bench only, and the
head's own ``make signoff`` (run 028) is not complete (``README.rst`` gives its state and
lists what is still open).

The lane's layout is that of commit ``67900ea`` (run 024) and the top's that of ``492b093``
(run 026), built from the RTL with the mends of ``87ba375`` and ``7913a1a``. Their floorplan
scripts are those of the earlier layouts, so the outline, pins, macro placement, power grid
and port budgets below hold for them as given. Clock figures name the run that made them. Where a section still gives figures of run 005 or 012, it says so: those come
from the layouts before ``87ba375``, which are no longer built, and are kept only until the
present layouts have their own. Coordinates are in um from the block's southwest corner, as
in ``final.def``.

Outline
-------

The top's outline is an L inside a bounding box of 421.632 x 430.920 um. The northeast
notch is left to the object tracker. The lanes sit in the tall arm in two rows with 10.80 um
channels. The lower lanes are flipped (FS), so their port edges face the south strip, and
the upper lanes face the north strip.

=======================  ===================================================================
item                     value (run 005)
=======================  ===================================================================
``bgs_top`` outline      (0, 0), (0, 430.920), (254.016, 430.920), (254.016, 238.140),
                         (421.632, 238.140), (421.632, 0)
bounding box             421.632 x 430.920 um, 181,690 um2
notch                    x from 254.016 to 421.632 um, y from 238.140 to 430.920 um
                         (167.616 x 192.780 um)
area of the L            149,377 um2
``bgs_lane`` outline     92.448 x 170.640 um, a rectangle, all pins on its north edge
lower lanes (FS)         ``u_lane1`` at (6.480, 39.420), ``u_lane0`` at (109.728, 39.420)
upper lanes (N)          ``u_lane3`` at (6.480, 220.860), ``u_lane2`` at (109.728, 220.860)
=======================  ===================================================================

The specification gives the notch in core coordinates, which lie 2.16 um inside these.

The LEF abstract (``bgs_top.lef``) is a ``SIZE 421.632 BY 430.92`` block whose obstructions
cover the whole bounding box on every layer from the wells to ``Pad``, the notch included.
A placer that reads only the LEF therefore sees the notch as taken. To put the tracker into
the notch, integration must take the outline from ``final.def`` or cut the notch out of the
abstract's obstructions. We have not made or checked such an abstract.

Pins
----

Every signal pin lies on the die edge (run 005's ``final.def``). The exact place and size
of each pin are in the LEF and the DEF.

=================================  ====  ====================  ======  ===================
interface                          pins  edge                  layers  span (um)
=================================  ====  ====================  ======  ===================
``clk``                            1     south                 M5      x 251.05
``rst_n``                          1     south                 M7      x 251.02
AXI4 master (``axi_*``)            632   south, short arm      M5, M7  x 256.02 to 419.54
pixel inputs ``pix0_``, ``pix1_``  56    west                  M4, M6  y 39.44 to 41.24
pixel inputs ``pix2_``, ``pix3_``  56    west                  M4, M6  y 386.56 to 391.50
result output (``res_*``)          38    notch, vertical edge  M4      y 330.88 to 337.98
AHB-Lite slave (``ahb_*``)         86    north                 M5, M7  x 2.06 to 151.18
``hclk``, ``hresetn``              2     north                 M5, M7  x 136.96 and 106.26
``scan_in``, ``scan_out``          44    south                 M5, M7  x 2.06 to 213.28
``scan_en``, ``test_mode``         2     south                 M5, M7  x 30.92 and 33.81
=================================  ====  ====================  ======  ===================

The result pins face the notch's vertical edge (x 254.016 um) but end 0.1 um short of it
(x 253.716 to 253.916 um), because pins that touched the edge broke the router's
end-of-line spacing. A chip wire to them must reach 0.1 um past the edge.

Power and layers
----------------

The block has one supply pair, ``VDD`` and ``VSS``, and no power domain or switch. Its
supply pins are the M9 straps. The LEF's supply pins also carry short stubs on M5 to M8
where the straps of those layers meet the die edge, and the chip grid should land on M9.

========  ==========  =================  ==================================================
level     layer       width, pitch       use
========  ==========  =================  ==================================================
top       M9          1.6 um, 21.6 um    vertical straps over the whole outline, which are
                                         the supply pins (VSS centred at x = 5.4 + 21.6 k,
                                         VDD at x = 8.2 + 21.6 k)
top       M8          1.6 um, 21.6 um    horizontal straps over the whole outline (VSS at
                                         y = 5.4 + 21.6 k, VDD at y = 8.2 + 21.6 k)
top       M7          0.544 um, 10.8 um  straps over the whole outline, dropping onto the
                                         lanes' M6 pins
top       M6          0.288 um, 4.32 um  straps in the top's own areas
top       M5          0.12 um, 2.16 um   straps in the top's own areas and over its SRAMs
top       M1, M2      rails              standard-cell rows
lane      M6          0.288 um, 4.32 um  straps to the lane's edge, the lane's supply pins
lane      M5          0.12 um, 2.16 um   straps, also over the line-buffer SRAMs
lane      M1, M2      rails              standard-cell rows
========  ==========  =================  ==================================================

Signals stay below the grid's upper layers. Sign-off's routing check holds the lane to M6
and the top to M7.

==========  ==============  =======================================================
level       signal routing  above it
==========  ==============  =======================================================
bgs_lane    M1 to M6        M7 to Pad are free in the lane's LEF, and the top uses
                            M7 for wires and M7 to M9 for its grid over the lanes
bgs_top     M1 to M7        M8 and M9 hold only the straps, and Pad is unused, but
                            the LEF obstructs every layer over the whole bounding box
==========  ==============  =======================================================

In the layout each M8 and M9 track pitch of 21.6 um leaves 17.2 um free between a VSS and
VDD pair, so chip wires could cross the block there. The abstract as written does not show
those gaps, and nothing of ours has checked a chip wire over the block.

Clocks
------

``clk`` enters on the south edge where the arms meet and drives the top's registers, its
SRAMs and the four lane clock pins. ``hclk`` enters on the north edge and reaches only the
register block and the synchronizers. The first table gives the insertion delay from the
block's clock pin to its registers (clock gates and SRAM pins left out), from the flow's final
reports of run 024 for the lane and run 026 for the top (``final.clock.tsv``,
``final.lane_clock.tsv``).

==========  ======  ======  ==========  ==========  ==========  ======
level       clock   corner  min (ps)    mean (ps)   max (ps)    sinks
==========  ======  ======  ==========  ==========  ==========  ======
bgs_top     clk     SS      556.3       578.7       680.2       10,963
bgs_top     clk     FF      355.3       371.0       457.2       10,963
bgs_top     hclk    SS      311.1       321.6       332.0       1,519
bgs_top     hclk    FF      195.6       204.1       213.4       1,519
bgs_lane    clk     SS      220.9       232.4       245.8       6,358
bgs_lane    clk     FF      127.4       136.7       144.7       6,358
==========  ======  ======  ==========  ==========  ==========  ======

The flow does not time the typical corner. The Liberty views give it, because each carries
the level's tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` (figures of run
005, on the earlier layouts; rising edge, 20 ps at the clock pin):

==========  ======  ================  ================  ================
view        clock   SS min / max      TT min / max      FF min / max
==========  ======  ================  ================  ================
bgs_top     clk     504.6 / 621.0 ps  414.8 / 493.0 ps  347.8 / 451.9 ps
bgs_top     hclk    282.4 / 315.2 ps  223.2 / 251.4 ps  189.0 / 214.4 ps
bgs_lane    clk     178.3 / 217.4 ps  137.3 / 167.3 ps  113.6 / 139.4 ps
==========  ======  ================  ================  ================

The lanes stay on the top's clock net, and the top's tree builder reads the lane's
clock-tree paths, so it drives each lane's clock pin earlier than the top's registers by
about the lane's own tree. Lane and top registers then come out near one mean arrival. The
lane pins are reached at:

============  ===================  ===================
pin           SS early / late      FF early / late
============  ===================  ===================
u_lane0/clk   333.7 / 380.8 ps     214.6 / 244.7 ps
u_lane1/clk   334.8 / 381.9 ps     214.9 / 244.7 ps
u_lane2/clk   326.0 / 371.8 ps     208.1 / 236.9 ps
u_lane3/clk   329.0 / 374.8 ps     209.4 / 238.2 ps
============  ===================  ===================

The chip's tree can treat ``bgs_top`` the same way. Its ``clk`` pin wants the clock about
590 ps (SS, sign-off's mean arrival in run 026: 592 ps) ahead of the chip registers that
exchange data with the block, and its ``hclk`` pin about 330 ps ahead (332 ps). A chip tree
that reads the top's Liberty views finds these delays there.

Port budgets
------------

The SDCs give each interface the part of the cycle that lies outside the block. Every
budget but those of ``rst_n`` and ``hresetn`` counts from the mean clock arrival at the
block's registers, so the chip's launch and capture registers must be clocked near that mean
for the budgets to hold. Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and 5 fF of
load, with 5% derates.

=========================  ======  ======================  ======================  ===========
ports                      clock   outside, func (ps)      outside, shift (ps)     inside, func
=========================  ======  ======================  ======================  ===========
AXI4 ``axi_*``             clk     470 in, 470 out         470 in, 470 out         443 ps
pixel inputs ``pix*``      clk     380 in, 380 out         380 in, 380 out         533 ps
result ``res_*``           clk     330 in, 330 out         330 in, 330 out         583 ps
AHB-Lite ``ahb_*``         hclk    1,100 in, 1,100 out     1,100 in, 1,100 out     1,325 ps
``hresetn``                hclk    1,400 ps from the pin   5,000 in                n/a
                                   to the synchronizer
``scan_in[20:0]``,         clk     50 in, 50 out           5,000 in, 5,000 out     n/a
``scan_out[20:0]``
``scan_in[21]``,           hclk    50 in, 50 out           5,000 in, 5,000 out     n/a
``scan_out[21]``
``rst_n``                  clk     943 ps from the pin     5,000 in                n/a
                                   to the synchronizer
=========================  ======  ======================  ======================  ===========

"Inside" is the period less the outside budget and the setup uncertainty (30 ps on
``clk``, 75 ps on ``hclk``). The minimum input and output delay is 0 everywhere, so hold is
checked with no help from outside. In shift both clocks run at 10 ns. ``rst_n`` is
asynchronous and enters a two-flop synchronizer, so its hold is not checked. ``hresetn`` may
fall at any time and enters only the ``hclk`` reset synchronizer. It is released at most
1.1 ns after a rising ``hclk`` edge, like the fabric's other inputs, and its 1,400 ps bound
brings the release to the first flop by the next edge. Its hold is not checked either.
``scan_en`` and ``test_mode`` have no budget. They are held at 0 in functional mode and at 1
in shift, by case analysis, and the chip must hold them static in each mode.

The lane's SDCs give every lane port 500 ps outside (5,000 ps for the scan ports in shift).
Those budgets are met inside the top and concern the chip only if the lane is used alone.

Reset
-----

Both resets are active low and each enters a two-flop synchronizer on its own clock, so both
clocks must run while either is low. The clock ratios that the reset rules hold for are in
``doc/interface.rst`` ("Clocks and resets").

#. Drive ``test_mode`` and ``scan_en`` to 0.
#. Assert ``rst_n`` and ``hresetn`` in any order, at any time, also in mid-traffic.
#. Hold each low for at least 16 ``hclk`` cycles (40 ns at 400 MHz), whichever reset it is.
   That covers the synchronizers in both directions and the clearing of every handshake
   between the domains.
#. Release ``hresetn`` on a rising ``hclk`` edge, as AHB-Lite requires, within 1.1 ns of
   the edge. ``rst_n`` may be released at any time.
#. The first AHB-Lite access may come in the first ``hclk`` cycle after ``hresetn`` rises,
   and the first stream or AXI4 transfer in the first ``clk`` cycle after ``rst_n`` rises.

From the third rising ``clk`` edge after ``rst_n`` falls until it is released, every
clk-domain ready, credit and valid output is low, ``bready`` and ``rready`` included.
``hresetn`` resets no flop by itself. With the master driving HTRANS IDLE during the reset,
as AHB-Lite requires, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY by the second
rising ``hclk`` edge after ``hresetn`` falls. What each reset alone clears is in
``doc/interface.rst``.

Sign-off figures
----------------

Both levels pass their whole sign-off in run 027's ``make signoff`` from a clean checkout of
``addf713``: the lane (``SIGNOFF PASS``, 28 checks passed) and the top (``SIGNOFF PASS``, 29
passed). Both are recorded in ``runs/signoff.csv``. Power is at TT on the bench's workload run. Slack
is sign-off's worst, with the SDCs' uncertainty and derates.

==================================  ==========================  ==========================
figure                              bgs_lane                    bgs_top
==================================  ==========================  ==========================
verdict                             SIGNOFF PASS                SIGNOFF PASS
power on the workload (TT)          52.56 mW, 40.06 mW of it    306.6 mW
                                    in the SRAMs
static drop, worst rail             0.48%                       1.11%
drop limit                          0.5%                        1.5%
setup, func, SS / TT / FF           +23.6 / +151.6 / +216.0 ps  +4.3 / +132.2 / +203.4 ps
hold, func, SS / TT / FF            +25.3 / +15.3 / +6.9 ps     +31.4 / +17.3 / +8.5 ps
setup, shift, SS                    +4,747.1 ps                 +4,203.3 ps
hold, shift, FF                     +6.9 ps                     +8.5 ps
mean ``clk`` arrival, SS / TT / FF  233.2 / 172.2 / 138.2 ps    592.1 / 459.0 / 383.4 ps
mean ``hclk`` arrival, SS to FF     n/a                         331.9 / 256.5 / 213.1 ps
port-register skew, worst           9.3 ps (limit 47.15 ps)     18.8 ps (limit 47.15 ps on
                                                                ``clk``, 125 ps on
                                                                ``hclk``)
==================================  ==========================  ==========================

The top counts each lane with the power of the lane's own run. The drop limits add up over
the levels (0.5% in a lane and 1.5% in the top, 2% per rail). The top's hold at FF has
8.5 ps to spare; flat timing across the hierarchy (``make report-flat``) reads +7.7 ps.

SRAM views
----------

The platform's SRAM models have a typical view only (``tt_1.0_25.0``, 0.7 V, 25 C) and no
layout. The SDCs derate them by 10% either way at every corner, and sign-off counts their
power as their Liberty and the specification's per-macro figures state. Every slack on a path that touches them,
and the power and drop figures, are therefore estimates.

=========================  ======  =======================  ========================
macro                      count   where                    power taken
=========================  ======  =======================  ========================
``fakeram_256x64``         32      line buffer, 8 a lane    2 mW each
``fakeram_256x128``        8       read-ahead buffers       3 mW each
``fakeram7_64x256``        4       writeback buffers        3 mW each
=========================  ======  =======================  ========================

The GDS holds only their LEF pins, so the chip must merge real memories before its own DRC
and LVS.

What sign-off does not check
----------------------------

The kit has no sign-off decks of its own. The sign-off command states these limits in its
help and in the notes of its reports:

- ASAP7's technology LEF has no antenna rules, so the antenna check has nothing to judge,
  and neither LEF abstract carries antenna figures. The chip must judge the nets that meet
  the block's pins by rules of its own.
- DRC runs the flow's KLayout deck, since the kit has no sign-off deck. It reads a sample of
  the die (36 windows of 10 um, or a fifth of them if that is more) and does not judge the
  rules that stock blocks break too, which it only counts. In run 005 the lane's check read
  36 of its 180 windows and left 25,078 markers in 11 such rules unjudged, and the top's
  read 379 of 1,892 windows and left 353,767 markers in 15 rules. No density rule is run,
  and the flow adds no metal fill.
- LVS extracts no device, since the kit has no LVS deck. It holds each cell's layout to its
  library's, traces the GDS's metal and vias to every pin, supplies included, and checks
  that every n-well reaches a tap.
- The SRAMs are black boxes in DRC and LVS, seen as their LEF pins. The top's LVS traces
  the lanes to their pins only, and each lane is checked inside in its own run.
- One set of RC rules serves the slow and the fast corner, so the corners differ in their
  cells only.
- The IR drop is static, with ideal supplies at the level's own pins (M6 in the lane, M9 at
  the top). Current density is not judged.
- Power comes from a workload run without cell delays, so glitch power is left out.
- The equivalence and RTL checks compare with ``scan_en`` and ``test_mode`` at 0 and leave
  the scan outputs out. Where the RTL proof is incomplete, the rest rests on random cycles
  (333 of the lane's 19,994 compare points in run 005).
- The crossing search does not cover the shift mode, and it takes every input that the SDC
  times against a clock as synchronous to that clock. The chip must deliver each port on
  the clock of its budget. The ``rst_n`` synchronizer's test-mode bypass is listed with a
  reason and not verified, and the handshakes are checked for structure only.
- Neither Liberty nor the SDCs limit fanout, so fanout is not judged.
- At the top the lanes are timed by their Liberty views. Sign-off does not judge flat timing
  across the hierarchy, the lane's Liberty against its layout, or whether the two levels'
  budgets match, and the top's clock skew and latency figures count its own registers only.

Revisions
---------

There are three revisions. Each ECO is a script on the routed base layout, and each
revision is handed off in its own folder (``build/handoff/<level>/`` for the base,
``build/handoff/<revision>/<level>/`` for the others).

=========  ===========================================  ==============================================
revision   change                                       state in run 027 (``make signoff``)
=========  ===========================================  ==============================================
base       as specified, with ``cfg_bw_floor``          lane and top SIGNOFF PASS (whole runs)
           unread and MODE[27:24] reading zero
eco1       a pixel also replaces its background sample  1 gate in the lane; the top is the base
           when only its best neighbor finds            top's layout with the eco1 lanes. The lane
           background. Flags and result stream stay     is proved equal to the patched RTL. The lane
           as they are, and the written models and      and the top passed their whole runs
           line-buffer words change
eco2       BW_FLOOR (MODE[27:24]) floors the luma       64 cells (4 flops) in the lane; 213 cells
           bandwidth at ``16 * BW_FLOOR``. With 0 the   added and 7 moved at the top, routed with no
           revision behaves as the base                 violation. Both levels are proved equal to the
                                                        patched RTL; the lane and the top passed
                                                        their whole runs
=========  ===========================================  ==============================================

We recommend the base unless the customer has released an ECO. ECO 1 waits for the
customer's approval after the vegetation field trials, and ECO 2 belongs to the low-light
stepping. No revision carries both ECOs. The eco1 top's DEF is the base's byte for byte;
its LEF and its SS, TT and FF timing models are written from it with the eco1 lane's views
of the same corner.

Both revisions keep the base's outline, pins, clock tree and power grid, which sign-off's
``frozen`` check holds in their whole runs. The eco2 top is built on the base by two scripts,
the change and its route, then the closing steps; its LEF and SS, TT and FF timing models
are written from its own layout with the eco2 lane's views of the same corner
(``doc/eco.rst``).

What was not run
----------------

- We have not placed the block in a chip. No chip-level timing, no chip wire over the block
  and no connection of a chip grid to the M9 pins has been tried.
- No LEF abstract with the notch cut out has been made.
