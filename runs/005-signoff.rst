005: make signoff from a clean checkout
=======================================

A fresh clone of commit ``5b51bb4`` with an empty build folder ran
``make signoff RECORD=--record``: both levels from synthesis to GDS at six threads, the whole
sign-off of the lane and then of the top at eight, and then the project's own scripts. The
lane's final DEF is byte for byte the one that the working build gives at the same commit.

.. image:: img/005-top-final.png

Lane
----

``SIGNOFF PASS``, recorded in ``runs/signoff.csv``::

    figures: bench_cycles_per_pixel=3 synth_cells=27183 die_area_um2=15775 ... power_mw=52.747
      period_ns=0.943 setup_slack_ns=0.028227 hold_slack_ns=0.006769
    SIGNOFF PASS bgs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

Every group but one passed, among them slack (36 of 36), drc, lvs, power, crossings,
mutants and the lane's levels. ``electrical`` failed on slew::

    figures: bench_pixels_per_cycle=0.784 synth_cells=33018 die_area_um2=1.8169e+05 ...
      power_mw=307.79 period_ns=0.943 setup_slack_ns=0.020802 hold_slack_ns=0.005935
    SIGNOFF FAIL bgs_top (not signed off): 28 passed; failed: electrical

    FAIL  electrical   7 of 13 items passed, 3098 s
          fail slew/func/SS: 53 pins over; worst rebuffer5056/A 0.6172 ns (at most 0.32),
          rebuffer5016/A 0.6014 ns (at most 0.32)

The pins are repeaters of long top nets, none on the trees of ``scan_en`` and
``test_mode``, which stayed within their limits. The repair stage on the routed database
had counted 224 slew violations, but repaired only the trees of the ports under case
analysis and held every other net, so 67 were left, and the final stage reported them
without failing. Run 006 records two more attempts, and neither closed the slew.

==========================  ===============================  ===============================
class                       run 003                          run 005
==========================  ===============================  ===============================
setup at SS (sign-off)      +21.1 ps                         +20.8 ps
hold at FF (sign-off)       -4.3 ps                          +5.9 ps
slew at SS (sign-off)       33 pins, worst 0.390 ns at       53 pins, worst 0.617 ns at
                            ``u_lane2/scan_en``              ``rebuffer5056/A``, none on the
                                                             ``scan_en`` or ``test_mode``
                                                             trees
sdc, crossings              failed                           pass
==========================  ===============================  ===============================

Project scripts
---------------

The same ``make signoff`` then ran the project's own scripts on these layouts::

    own-checks: floorplan and scan checks pass at both levels (start utilization 46.36%,
      channels 10.80 um, 22 chains hold all 12466 scan flops of the top)
    sim-scan: PASS (2 runs), 4 lane chains and 22 top chains shifted
    sim-reset: PASS (4 runs), no control output unknown after reset
    report-clocks: PASS (4 runs), top port registers from the mean clk ss -14.5/+18.1 ps
    report-flat: FAIL (2 of 4 runs not as expected)
      FLAT-TIMING PASS func slow: setup WNS 23.1 ps, hold WNS 25.1 ps
      FLAT-TIMING FAIL func fast: setup WNS 156.7 ps, hold WNS -8.3 ps (1 failing)

The flat hold miss is one output, ``axi_awaddr[2]``. Flat timing takes the port budgets'
reference register among the lanes' registers too (443.3 ps at FF), where the top's own
sign-off counts from the top's registers and passes output hold. The clock report passes
now that the top's clock is routed on M5 to M7, so its open item is closed.

