Runs
====

One line for each run that decided something. Slack is at SS (0.63 V, 100 C) with 5% OCV and
the specification's uncertainty. "n/r" means the stage was not reached, so the figure does
not exist for that run. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - cells / utilization
   * - `001 <001-placement.rst>`_
     - b4674a5
     - bgs_lane
     - placement, ideal clocks
     - +47.9 / 0
     - n/r
     - n/r
     - n/r
     - 29,770 / 48.0%
   * - `001 <001-placement.rst>`_
     - b4674a5
     - bgs_top
     - placement, ideal clocks
     - +61.6 / 0
     - n/r
     - n/r
     - n/r
     - 76,199 / 14.4%
   * - `002 <002-routed.rst>`_
     - f3d608f
     - bgs_lane
     - GDS, signed off
     - +23.5 / 0
     - +6.5
     - 0
     - 0
     - 31,035 placed
   * - `002 <002-routed.rst>`_
     - f3d608f
     - bgs_top
     - GDS
     - +27.4 / 0 (flow)
     - +7.7 (flow)
     - 0
     - 0
     - 82,363 placed
   * - `003 <003-top-signoff.rst>`_
     - efb8675 + c434457
     - bgs_top
     - GDS, whole sign-off
     - +21.1 / 0
     - -4.3 (3 endpoints)
     - 0
     - 0 (stock classes only)
     - 32,916 synthesized
   * - `004 <004-closure.rst>`_
     - 4534d02 and route change
     - bgs_top
     - GDS, partial sign-off
     - +2.3 / 0 (flow, extracted)
     - +7.1 (flow), +8.6 (sign-off, fe84d2a)
     - 0
     - 0 (router)
     - 33,034 synthesized
   * - `005 <005-signoff.rst>`_
     - 5b51bb4
     - bgs_lane
     - GDS, whole sign-off, signed off
     - +28.2 / 0
     - +6.8
     - 0
     - 0
     - 27,183 synthesized
   * - `005 <005-signoff.rst>`_
     - 5b51bb4
     - bgs_top
     - GDS, whole sign-off
     - +20.8 / 0
     - +5.9
     - 0
     - 0 (stock classes only)
     - 33,034 synthesized
   * - `010 <010-eco1.rst>`_
     - 3d61b0b
     - eco1 lane
     - GDS, partial sign-off
     - +40.0 / 0
     - +4.6
     - n/r
     - 0 (router)
     - 1 cell added
   * - `011 <011-eco2.rst>`_
     - 3433124
     - eco2 lane and top
     - GDS, partial sign-off
     - +25.3 / 0 (lane)
     - +6.5 (lane)
     - n/r
     - 0 (router)
     - 67 and 98 cells added
   * - `006 <006-slew-attempts.rst>`_
     - 5b51bb4 with one change each
     - bgs_top
     - repair stage; global route
     - -111.9 / -124.2 (flow); -4.7 at global route
     - +8.1 (flow); -16.1 at global route
     - 0
     - 0 (router)
     - 1,330 and 34,987 cells added or changed
   * - `007 <007-eco1-lane.rst>`_
     - fc9b613
     - eco1 lane
     - GDS, whole sign-off, signed off
     - +28.2 / 0
     - +6.8
     - 0
     - 0
     - 1 cell added
   * - `008 <008-eco2-lane.rst>`_
     - fc9b613
     - eco2 lane
     - GDS, whole sign-off, signed off
     - +28.2 / 0
     - +6.8
     - 0
     - 0
     - 63 cells added
   * - `012 <012-top-slew.rst>`_
     - fb9134b
     - bgs_top
     - GDS, whole sign-off, signed off
     - +33.1 / 0
     - +9.4
     - 0
     - 0
     - 69,210 placed
   * - `013 <013-revisions.rst>`_
     - fb9134b to c42dce7
     - eco1 and eco2
     - eco1 top partial sign-off; eco2 top ECO route
     - +33.1 / 0 (eco1 top)
     - +9.4 (eco1 top)
     - 0
     - 7 (eco2 top, router)
     - eco1 top 0 cells; eco2 top 135 + 134 repair
   * - `014 <014-clean-signoff.rst>`_
     - c691149, clean clone
     - bgs_lane, bgs_top, eco1 lane and top
     - GDS, whole sign-off of all four, signed off
     - +28.2 / 0 (lanes), +33.1 / 0 (tops)
     - +6.8 (lanes), +9.4 (tops)
     - 0
     - 0
     - 27,183 and 33,018 synthesized; eco1 1 cell
   * - `015 <015-eco2-top.rst>`_
     - c691149 to 424c121
     - eco2 top (and eco2 lane sign-off)
     - ECO route and repair; eco2 lane whole sign-off, signed off
     - +34.8 / 0 (eco2 top, flow, version 13)
     - +9.4 (eco2 top, flow)
     - n/r
     - 1 (eco2 top, router, version 13)
     - 87 new cells + 98 repair on global routes
   * - `016 <016-eco2-top.rst>`_
     - 1ba9ea3 (ECO stage), 936d0ea (own scripts)
     - eco2 top
     - GDS, whole sign-off, signed off
     - +31.0 / 0 (sign-off); +35.2 (flow)
     - +9.4 (sign-off, FF)
     - n/r
     - 0
     - 155 added (87 of the change, 68 buffers), 9 moved
   * - `017 <017-release.rst>`_
     - 236d9f5
     - the three lanes (base, eco1, eco2) and the eco2 top
     - release runs (``--release``), SIGNOFF PASS each
     - +28.2 / 0 (lanes), +31.0 / 0 (eco2 top)
     - +6.8 (lanes), +9.4 (eco2 top)
     - n/r
     - 0
     - as runs 005, 007 and 008
   * - `018 <018-clean-signoff.rst>`_
     - 31353bd
     - every level of base, eco1 and eco2, from a clean checkout
     - ``make signoff``; SIGNOFF PASS for the base and eco1 levels and the eco2 lane; the eco2 top's whole run, stopped in the chain, running again when recorded
     - +28.2 / 0 (lanes), +33.1 / 0 (base and eco1 tops)
     - +6.8 (lanes), +9.4 (tops)
     - n/r
     - 0
     - layouts byte for byte as runs 005, 007, 012 and 016
   * - `019 <019-release.rst>`_
     - 31353bd
     - bgs_top, bgs_top_eco1
     - release runs (``--release``), SIGNOFF PASS each: release 1.0 with run 017
     - +33.1 / 0
     - +9.4
     - n/r
     - 0
     - 33,018 synthesized, as runs 012 and 014
   * - `020 <020-eco1-above-left.rst>`_
     - b2aeacb
     - bgs_top_eco1
     - mutant check alone (``--only mutants``): PASS, mutant 16 now caught
     - n/r
     - n/r
     - n/r
     - n/r
     - layout of run 019
   * - `021 <021-release-eco1-top.rst>`_
     - 43a318b
     - bgs_top_eco1
     - release run (``--release``), SIGNOFF PASS, with the above-left frames and the bench change; mutant 16 caught
     - +33.1 / 0
     - +9.4
     - n/r
     - 0
     - layout of run 019 (DEF byte for byte)
   * - `022 <022-bench-overlap.rst>`_
     - 43a318b
     - bgs_top, bgs_top_eco1, bgs_top_eco2
     - top bench change for the overlapping preload: seed sweeps, sign-off bench commands before and after, and the bench, coverage, mutant, gatesim and power checks alone; all PASS
     - n/r
     - n/r
     - n/r
     - n/r
     - layouts of runs 016 and 019
   * - `023 <023-release-eco2-top.rst>`_
     - 43a318b
     - bgs_top_eco2
     - release run (``--release``), SIGNOFF PASS, with the bench change of run 022
     - +31.0 / 0
     - +9.4
     - n/r
     - 0
     - layout of runs 016 to 018 (DEF byte for byte); 164 ECO cells
   * - `024 <024-mends.rst>`_
     - 5be49d6
     - bgs_lane
     - GDS, whole sign-off: SIGNOFF PASS (RTL of 87ba375)
     - +23.6 / 0
     - +6.9
     - not read
     - 0
     - 26,642 synthesized
   * - `024 <024-mends.rst>`_
     - 5be49d6
     - bgs_top
     - GDS, whole sign-off: SIGNOFF FAIL (clocks: port skew; crossings: a stale entry)
     - +13.7 / 0
     - +8.4
     - not read
     - 0
     - 32,936 synthesized
   * - `024 <024-mends.rst>`_
     - 67900ea
     - bgs_top
     - GDS, whole sign-off: SIGNOFF PASS, 29 passed
     - +7.8 / 0
     - +1.1
     - not read
     - 0
     - 32,936 synthesized
   * - `024 <024-mends.rst>`_
     - 67900ea
     - bgs_lane_eco1, bgs_lane_eco2
     - GDS, whole sign-off: SIGNOFF PASS each, 29 passed
     - +23.6 / 0
     - +6.9, +3.2
     - not read
     - 0
     - 1 and 64 ECO cells
   * - `025 <025-clean-signoff.rst>`_
     - 08c7ab4
     - bgs_lane, bgs_top
     - one make signoff from a clean checkout, layouts of run 024 byte for byte: SIGNOFF PASS each (28 and 29 passed)
     - +23.6 / 0, +7.8 / 0
     - +6.9, +1.1
     - not read
     - 0
     - 26,642 and 32,936 synthesized
   * - `025 <025-clean-signoff.rst>`_
     - 08c7ab4
     - bgs_lane_eco1, bgs_top_eco1, bgs_lane_eco2
     - same run: SIGNOFF PASS each (29, 30 and 29 passed); the eco2 top's whole run had not ended when recorded, and report-clocks fails the eco2 top
     - +23.6 / 0, +7.8 / 0, +23.6 / 0
     - +6.9, +1.1, +3.2
     - not read
     - 0
     - 1, 0 and 64 ECO cells
   * - `025 <025-clean-signoff.rst>`_
     - 08c7ab4
     - bgs_top_eco2
     - same run, its last whole run: SIGNOFF PASS, 30 passed; make signoff failed on eco2:report-clocks
     - +8.1 / 0
     - +1.1
     - not read
     - 0
     - 226 ECO cells
   * - `026 <026-link-relayout.rst>`_
     - 7913a1a
     - bgs_top
     - first layout of the new link RTL: sign-off slack FAIL (hold -1.8 ps at FF), flat timing FAIL (setup -30.9 ps)
     - +1.1 / 0 (flow)
     - +1.2 (flow)
     - 0
     - not read
     - 32,945 synthesized
   * - `026 <026-link-relayout.rst>`_
     - f1d8e7e
     - bgs_top
     - whole run: SIGNOFF PASS, 29 passed; every own script passes on the three revisions
     - +4.3 / 0
     - +8.5
     - 0
     - 0
     - 32,945 synthesized
   * - `026 <026-link-relayout.rst>`_
     - f1d8e7e
     - bgs_top_eco2
     - whole run: SIGNOFF PASS, 30 passed; mutant 16 caught by the new above-left frames
     - +3.7 / 0
     - +8.2
     - 0
     - 0
     - 220 ECO cells
   * - `027 <027-clean-signoff.rst>`_
     - addf713
     - bgs_lane, bgs_top
     - one make signoff from a clean checkout, layouts of run 026 byte for byte: SIGNOFF PASS each (28 and 29 passed); every own script passes on the three revisions
     - +23.6 / 0, +4.3 / 0
     - +6.9, +8.5
     - not read
     - 0
     - 26,642 and 32,945 synthesized
   * - `027 <027-clean-signoff.rst>`_
     - addf713
     - bgs_lane_eco1, bgs_top_eco1, bgs_lane_eco2
     - same run: SIGNOFF PASS each (29, 30 and 29 passed)
     - +23.6 / 0, +4.3 / 0, +23.6 / 0
     - +6.9, +8.5, +3.2
     - not read
     - 0
     - 1, 0 and 64 ECO cells
   * - `027 <027-clean-signoff.rst>`_
     - addf713
     - bgs_top_eco2
     - same run, its last whole run: SIGNOFF PASS, 30 passed; make signoff: every run passed
     - +3.7 / 0
     - +8.2
     - not read
     - 0
     - 220 ECO cells
   * - `028 <028-stalled-reset.rst>`_
     - c8a0edb
     - bgs_lane, bgs_top
     - top bench's reset_clk ends with rst_n while the result port is stalled; one make signoff from a clean checkout: SIGNOFF PASS each (28 and 29 passed), every own script passes on the three revisions
     - +23.6 / 0, +4.3 / 0
     - +6.9, +8.5
     - not read
     - 0
     - 26,642 and 32,945 synthesized
   * - `028 <028-stalled-reset.rst>`_
     - c8a0edb
     - bgs_lane_eco1, bgs_top_eco1, bgs_lane_eco2
     - same run: SIGNOFF PASS each (29, 30 and 29 passed); bgs_top_eco2 not ended when recorded (its bench, coverage, mutants and gatesim passed in a partial run)
     - +23.6 / 0, +4.3 / 0, +23.6 / 0
     - +6.9, +8.5, +3.2
     - not read
     - 0
     - 1, 0 and 64 ECO cells
