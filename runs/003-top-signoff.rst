003: first whole sign-off of the top
====================================

The top was rebuilt from synthesis at commit ``efb8675`` plus the SDC of ``c434457``
(``hresetn`` timed as an AHB-Lite input), with the port-register balancing after the tree
and the lane of run 002 (``SIGNOFF PASS`` on the same GDS, now written without time stamps so
that a rebuild gives the same file). A clean clone built with ``make lane-final top-final``
at six threads gave both final DEFs byte for byte equal to these (18 minutes).

.. image:: img/003-top-final.png

The whole sign-off of the top then ran at eight cores. The first attempt at the earlier
layout was stopped after its structure and crossing checks had failed.

=============  ======================================================================
group          result
=============  ======================================================================
function       design, bench (pixels_per_cycle 0.784), coverage (100%), mutants (29 of
               30, 17 of 20), gatesim 24 of 24, rtl and equiv: all pass
logic          size, structure, lvs pass. crossings failed on the reset bypass, see below
layout         placement, grid, macros, power (307 mW on the workload), ir (1.11%, limit
               1.5%), routing pass. drc passes with the stock block's classes only
timing         corners, parasitics, clocks (16 of 16), constrained and exceptions pass;
               slack fails on hold at FF, electrical on slew and sdc on two port
               budgets (below)
project        levels (the lane's pass on this GDS) and goals pass; record has no row
verdict        SIGNOFF FAIL, 25 passed, in 89 minutes at eight cores
=============  ======================================================================

Report lines::

    FAIL  crossings    6 of 7 items passed
          fail synchroniser/rst_n: rst_n to u_clk_reset.stage2_n: stage 1 of 2
          (u_clk_reset.stage2_n) must feed one flip-flop of its own clock and nothing else
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 33 pins over; worst u_lane2/scan_en 0.3896 ns (at most 0.317)
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.004254 ns, u_lane3/sts_frames[14] to
          u_link.lane_frames_q[62]$_DFF_P_/D; 3 of 28513 endpoints miss

Cause and fix
-------------

Crossings. The reset synchronizer's test-mode bypass joins ``rst_n`` to the input of its
second flop (moved there in run 001 so that synthesis cannot merge it downstream). The
structure search does not apply ``test_mode`` = 0 there and took the second flop for a first
stage. The bypass is now listed as a crossing of its own with that reason, and a crossings
run on the same layout passed (8 of 8).

Electrical. ``scan_en`` reaches the four lanes' pins through a tree that stops short of
them, so the last wire to each lane pin is slow (390 ps against the lane pin's 317 ps). A
buffer beside each lane's pin is the fix, and it has not been made.

Hold. Three status paths from lane 3's ``sts_frames`` outputs to the top's capture flops
miss by up to 4.3 ps at FF. The lane's fast clock-to-output meets the top tree's early
arrival there. A hold buffer on the routed database, as a scripted ECO stage, is the fix, and
it has not been made. The project's flat timing of the same layout, which reads the lane's
netlist and SPEF in place of its timing view, gives those paths +2.1 ps of hold at FF
(setup +2.3 ps at SS), so the lane's Liberty view is the more pessimistic of the two there.

The sdc check failed on two counts: ``hresetn`` had no port budget in the settings (added
after the run started), and the scan ports had 0 ns of outside delay in functional mode,
which the check refuses (CI's top-early step failed on it too). They now have 50 ps, and an
early run with both changes passes sdc, constrained and exceptions on the placed top (21 of
21, 19 of 19, 3 of 3). The whole run read the SDC as it stood when each of its timing
sessions started, and the layout was built with the 0 ns version.

Not checked
-----------

``runs/signoff.csv`` has no row for the top, because only a whole run
can record one. The items that remain open are in ``signoff/pending``.
