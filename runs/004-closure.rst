004: closing the top's slew, hold and setup at their causes
============================================================

Run 003 left three classes open at the top: slew on ``scan_en`` at the lane pins, hold at FF
on three lane-status endpoints, and the record row. This run is the series of layout builds
that found the causes and moved each fix into the flow stage that owns it, with partial
sign-off runs (``--only``) between them and a whole sign-off of the lane. The whole runs
from a clean checkout are run 005.

.. image:: img/004-top-final.png

Slew on nets held by case analysis
----------------------------------

The repair leaves a net alone while a port on it is held by ``set_case_analysis``, so the
trees of ``scan_en`` and ``test_mode`` were built only on request and on placed wires. On
run 003's layout the flow's own report (``<stage>.case_nets.rpt``, the trees through
buffers and inverters, limits from the violator report) read::

    before: scan_en tree, 13511 pins, 36 over their limit, worst 413.4 ps at rebuffer318/A
    before: test_mode tree, 22 pins, 0 over their limit, worst 175.3 ps at _56431_/B1

The scan stage now takes the case off both ports, puts a ``BUFx4f`` beside each lane's pin
and repairs these trees alone (every other net held by ``dont_touch``). A first build with a
30% margin read 198.6 ps on placed wires and 579.2 ps once routed, because extracted wires
carry about four times the placement estimate's capacitance. At 60% the trees leave the
scan stage at 127 ps. The repair stage on the routed database catches what routing still
breaks: a repair of every net there rebuilt 9,029 cells in one trial, so it repairs these
trees alone.

Hold at FF: why the flow and sign-off differed
----------------------------------------------

The flow read +2.0 ps where sign-off read -4.3 ps on the same path. Sign-off extracts with
the via resistances of the platform (17.2 ohm on V1 to V3 and so on), and the flow's
extraction had none, since the technology LEF gives the cuts no resistance. The clock tree at
FF then read 20 to 28 ps faster in the flow. The flow now sets the platform's figures from
``setRC.tcl`` on the cut layers before every extraction. On the next layout the flow read
+8.9 ps and sign-off +8.6 ps (``--only slack,electrical`` on the build of ``fe84d2a``).

The same partial run read setup at -16.2 ps where the flow read +4.0 ps, on
``axi_wready`` to ``u_axi_wr.axi_wdata``. The port budgets count from the register nearest
the mean clock arrival, which the SDC picks when it is read. The flow read the SDC before the
SPEF, picked its reference on estimated wires (592 ps at SS) and kept it, where sign-off
picked one at 632 ps. The repair and final stages now read the SDC only once the SPEF is in.

Setup after routing, and the clock trunk
----------------------------------------

With the reference right, the routed database read -101.2 ps. The trunk to the upper lanes
had been routed on 100 um of wire for a 37 um span, so lanes 2 and 3 were clocked 100 ps after
lanes 0 and 1 (447 and 454 ps at SS against 344 and 352). The clock is estimated on M5, so
it is now routed on M5 to M7 (``set_routing_layers -clock``), and the lane pins came out
within 9 ps of each other (342 to 350 ps). Setup misses left on extracted wires are repaired
in the repair stage, with the new and changed cells legalized beside locked neighbours and
only their nets routed again.

After the RTL change of ``4534d02`` (right neighbor after a cut), detailed routing stopped
at 113 violations, and a second call closed them. The repair stage then met a -92.3 ps path
from ``u_lane2/sts_frames`` through 17 ``BUFx2`` repeaters that repair on global routes had
left, and ended at +2.3 ps. The same change grew the lane's cell area, and the floorplan,
which derived the width from it, made the lane 92.93 um wide. The lane's whole sign-off of
that build failed only the outline goal::

    FAIL  goals        ... fail die_area_um2: 15858 (at most 15780)
    SIGNOFF FAIL bgs_lane (not signed off): 28 passed; failed: goals

The lane's outline is now fixed at its RTL-freeze width of 1,692 sites.

Before and after
----------------

==============================  ======================  ======================================
class                           run 003                 after (build and run)
==============================  ======================  ======================================
slew on ``scan_en`` (SS)        33 pins over, worst     none over: sign-off ``electrical``
                                0.390 ns at             passes in ``func`` and ``shift``, worst
                                ``u_lane2/scan_en``     0.255 ns of 0.320 at an ICG enable
                                (limit 0.317)           (``fe84d2a``); trees at 104.3 ps in
                                                        the flow (``6d4171c``)
hold at FF                      -4.3 ps, 3 endpoints    +8.6 ps in sign-off (``fe84d2a``),
                                                        +7.1 ps in the flow (``4534d02``
                                                        with the second routing call)
flow against sign-off, hold     +2.0 / -4.3 ps          +8.9 / +8.6 ps
flow against sign-off, setup    not compared            +4.0 / -16.2 ps, then the SDC read
                                                        on extracted wires
setup at SS                     +21.1 ps                +2.3 ps in the flow after the repair
                                                        (``4534d02``, second routing call)
lane clock pins at SS           326.8 to 351.4 ps       342.0 to 350.4 ps (``6d4171c``)
==============================  ======================  ======================================

Not checked here
----------------

The partial runs read only the groups named. The whole sign-off of both levels on one
layout is run 005.
