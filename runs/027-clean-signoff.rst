027: one make signoff of the three revisions from a clean checkout of addf713
=============================================================================

``make signoff RECORD=--record THREADS=6 SIGNOFF_JOBS=14`` ran in a fresh clone of
``addf713`` beside the project's folder (so ``lock`` compares), with ``build/`` linked to an
empty folder. It started at 21:00, built every level of the three revisions and ran every project script
by 21:21, while the lane's whole run went. Every layout came out byte for byte as in run 026
(``final.def`` of the lanes and tops of the three revisions, ``final.gds`` of the base lane
and top, ``final.v`` of the base and eco2 tops, and the layout pictures of the base and eco2
tops), so the pictures of run 026 show this run's layouts. ``runs/signoff.csv`` came out
with the same figures as committed for every level that runs 025 and 026 recorded; the
rows of the eco1 top, last written by run 025 on the earlier top layout, now hold this run's
figures, which are the base top's.

Steps
-----

==========================  ======  =======================================================
step                        status  last line or verdict
==========================  ======  =======================================================
eco1-equiv, eco2-equiv      0       EQUIVALENT (final lane netlists against patched RTL)
eco1/eco2 lane and top      0       built
handoff                     0       six hand-off folders
own-checks                  0       ``check selftest: 13 of 13 cases as expected``
sim-scan, sim-reset         0       PASS (2 and 4 runs)
sim-link                    0       PASS: 7266 trials, 20915 captures, every group stable
report-flat                 0       PASS: setup +2.6 ps at SS, hold +7.7 ps at FF
report-clocks               0       PASS: top port registers -14.2 to +10.0 ps at SS
eco1 scripts (5)            0       PASS each; flat hold +7.7 ps, port registers
                                    -14.2 / +10.0 ps
eco2 scripts (5)            0       PASS each; flat hold +3.7 ps, port registers
                                    -14.9 / +9.3 ps
bgs_lane                    0       SIGNOFF PASS, 28 passed (ended 21:18)
bgs_top                     0       SIGNOFF PASS, 29 passed (21:18 to 22:41)
bgs_lane_eco1               0       SIGNOFF PASS, 29 passed (22:41 to 22:50)
bgs_top_eco1                0       SIGNOFF PASS, 30 passed (22:50 to 00:20)
bgs_lane_eco2               0       SIGNOFF PASS, 29 passed (00:20 to 00:29)
bgs_top_eco2                0       SIGNOFF PASS, 30 passed (00:29 to 01:41)
make signoff                0       ``signoff: every run passed``
==========================  ======  =======================================================

The base top's whole run, the run's own lines::

    PASS  mutants      2 of 2 items passed, 561 s
    PASS  lvs          7 of 7 items passed, 2006 s
    PASS  crossings    9 of 9 items passed, 2230 s
    PASS  slack        36 of 36 items passed, 2423 s
    PASS  clocks       16 of 16 items passed, 3661 s
    PASS  ir           2 of 2 items passed, 4773 s
    PASS  routing      5 of 5 items passed, 4975 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_pixels_per_cycle=0.877 synth_cells=32945 ... power_mw=306.56 period_ns=0.943
      setup_slack_ns=0.004286 hold_slack_ns=0.008454 timed_endpoints=57961 exceptions=16
    SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutant check left the survivors of run 026 (9, 92 and 99).

The revision runs, from their logs:

=================  ==================================================================
run                figures
=================  ==================================================================
bgs_lane_eco1      setup +23.6 ps, hold +6.9 ps, 52.6 mW, 1 ECO cell
bgs_top_eco1       setup +4.3 ps, hold +8.5 ps (the base top's layout with the eco1
                   lanes), 306.6 mW, ``frozen`` 4 of 4, ``levels`` 1 of 1, crossings 9
                   of 9, clocks 16 of 16, ir 2 of 2, routing 5 of 5, goals 3 of 3,
                   mutants 29 of 30 and 18 of 20 (survivors 9, 92 and 99, as on the
                   base; 16 caught), 0 ECO cells at the top
bgs_lane_eco2      setup +23.6 ps, hold +3.2 ps, 52.6 mW, ``frozen`` 6 of 6, goals 3
                   of 3, 64 ECO cells
bgs_top_eco2       setup +3.7 ps, hold +8.2 ps, 306.6 mW, ``frozen`` 5 of 5, goals 3
                   of 3, mutants 29 of 30 and 17 of 20 (survivors 9, 92, 99 and 104;
                   12, 16 and 22 caught), 220 ECO cells
=================  ==================================================================

.. image:: img/026-top-final.png

The base top (``build/bgs_top/final.png`` of this run, the same file as run 026's, scaled to
700 pixels).

The eco2 top's whole run, the chain's last::

    PASS  frozen       5 of 5 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  drc          3 of 3 items passed, 1502 s
    PASS  lvs          7 of 7 items passed, 1826 s
    PASS  slack        36 of 36 items passed, 2660 s
    PASS  clocks       16 of 16 items passed, 3574 s
    PASS  ir           2 of 2 items passed, 3755 s
    PASS  routing      5 of 5 items passed, 4344 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_pixels_per_cycle=0.877 synth_cells=33027 ... power_mw=306.63 period_ns=0.943
      setup_slack_ns=0.003663 hold_slack_ns=0.008191 timed_endpoints=57993 exceptions=16
    SIGNOFF PASS bgs_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

In its mutant check, control mutant 106 (``u_hclk_reset.stage1_n`` inverted) ended as hung in
the ``stop`` run (seed 3), which the check counts as caught; in run 026 the ``reset_both``
run caught it. The other verdicts are those of run 026.

.. image:: img/026-eco2-top-final.png

The eco2 top (``build/eco2/bgs_top/final.png`` of this run, the same file as run 026's,
scaled to 700 pixels).

Not done
--------

- The lanes and tops were not laid out again: every stage of this run's build came out as in
  run 026, and this run adds no change to the design or the flow.
- ``make ci`` was not run on ``addf713`` here; the last local run was on ``f1d8e7e`` (9
  passed, 0 failed), and later commits change documents, run records, pictures and
  ``runs/signoff.csv`` only.
- The mutant check's survivors (9, 92 and 99 at the base and eco1 tops, and 104 besides
  them at the eco2 top) stay listed in ``README.rst``; this run did not try to catch them.
