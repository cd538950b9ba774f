025: one make signoff of the three revisions from a clean checkout
===================================================================

``make signoff RECORD=--record THREADS=6 SIGNOFF_JOBS=14`` ran in a fresh clone of
``08c7ab4`` beside the project's folder (so ``lock`` compares), with ``build/`` linked to an
empty folder. It started at 05:19 and built every level of the three revisions in eight
minutes. Every layout came out byte for byte as in run 024 (``final.def`` and ``final.gds``
of the lane and the top, ``final.def`` of both revision lanes and tops, ``final.v`` of the
base and eco2 tops), so the figures recorded there stand. In ``runs/signoff.csv`` the rows of the levels that run
024 recorded came out the same, and the rows of the eco1 and eco2 tops, last written by runs
021 and 023 on the release layouts, now hold this run's figures.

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
report-flat                 0       PASS: setup +3.9 ps at SS, hold +6.7 ps at FF
report-clocks               0       PASS: top port registers -15.5 to +27.4 ps at SS
eco1 scripts (5)            0       PASS each; flat setup +3.9 ps, hold +6.7 ps
eco2 scripts, 4 of 5        0       PASS each; flat setup +3.5 ps, hold +3.7 ps
eco2:report-clocks          2       FAIL, below
bgs_lane                    0       SIGNOFF PASS, 28 passed (9 min)
bgs_top                     0       SIGNOFF PASS, 29 passed (1 h 50 min)
bgs_lane_eco1               0       SIGNOFF PASS, 29 passed (6 min)
bgs_top_eco1                0       SIGNOFF PASS, 30 passed (1 h 52 min)
bgs_lane_eco2               0       SIGNOFF PASS, 29 passed (9 min)
bgs_top_eco2                0       SIGNOFF PASS, 30 passed (1 h 35 min)
==========================  ======  =======================================================

The base top's whole run, the run's own lines::

    PASS  mutants      2 of 2 items passed, 443 s
    PASS  lvs          7 of 7 items passed, 2039 s
    PASS  crossings    9 of 9 items passed, 2092 s
    PASS  slack        36 of 36 items passed, 2575 s
    PASS  clocks       16 of 16 items passed, 3661 s
    PASS  ir           2 of 2 items passed, 5338 s
    PASS  routing      5 of 5 items passed, 5993 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_pixels_per_cycle=0.877 synth_cells=32936 ... power_mw=307.94 period_ns=0.943
      setup_slack_ns=0.007787 hold_slack_ns=0.001055 timed_endpoints=57961 exceptions=16
    SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The revision runs, from their logs:

=================  ==================================================================
run                figures
=================  ==================================================================
bgs_top_eco1       setup +7.8 ps, hold +1.1 ps (the base top's layout with the eco1
                   lanes), 307.9 mW, ``frozen`` 4 of 4, ``levels`` 1 of 1, crossings 9
                   of 9, clocks 16 of 16, mutants 29 of 30 and 18 of 20 (survivors 9,
                   92 and 99, as on the base), 0 ECO cells at the top
bgs_lane_eco2      setup +23.6 ps, hold +3.2 ps, 52.6 mW, ``frozen`` 6 of 6, goals 3
                   of 3, 64 ECO cells
=================  ==================================================================

The eco2 top's whole run, the chain's last, started at 09:28 and passed: setup +8.1 ps,
hold +1.1 ps, 308.0 mW. Its mutant check caught 28
of 30 and 17 of 20 control mutants, 12 and 22 among them, which survived runs 017 and 023;
it left 9, 92, 99 and 104, and 16 (lane 0's above-left sample bit 57 held at 1), which the
base top's check catches with ``reset_fabric`` and the eco1 top's with the above-left frames
of its bench (``eco/eco2/README.rst``).

The lane passed 28 checks here against 27 in run 024, because ``lock`` had nothing to
compare in that run's clone.

The eco2 top's clock report
---------------------------

``report-clocks`` fails the eco2 top in both modes, on one register::

    CLOCK-REPORT FAIL bgs_top func: 3 problems, port registers from the mean
      clk ss -15.7/+35.1 ps, clk tt -15.3/+33.0 ps, clk ff -15.6/+31.0 ps, ...
      problem: clk ss: 1 port registers beyond 30.0 ps of the mean, worst +35.1 ps at
        u_clk_reset.stage2_n$_DFF_P_

The register is the second stage of the ``rst_n`` synchronizer, a port register because
``rst_n`` reaches its data. On the base top it sits at +27.4 ps (584.7 ps at SS, mean
557.3 ps), on the eco2 top at +35.1 ps (595.3 ps, mean 560.2 ps). The ECO adds no sink to
any clk net; its detailed route moved the wires of three clk tree nets of the base
(``clknet_2_0_0_clk``, ``clknet_3_1_0_clk`` and ``clknet_14_2__f_clk``) and lengthened them,
and the first two lie on this register's path from the clock pin. The design rule is the
30 ps window of ``doc/design_review.rst`` (item 8); ``rst_n`` itself has no budget against
the clock's latency (``set_max_delay -ignore_clock_latency``), and sign-off's ``clocks``
check judges port skew against its own limit. The miss stays listed. Keeping the ECO route
off the clock nets, or moving that leaf up a level after it, needs a new eco2 top layout,
which was not built here.

The eco2 top of this run (``build/eco2/bgs_top/final.png``, scaled to 700 pixels):

.. image:: img/025-eco2-top-final.png

The link check
--------------

``make sim-link`` (``c9de842``) was added while the run went, so this run does not contain
it. It runs the top RTL with resets asserted around a COMMIT at seven clk periods (7266
trials, 9 s) and fails on the present RTL::

    trials 7266, failed 145; captures 21860 (945 under link reset); misses: stability 145
      (145 under link reset), wholeness 0, end state 0, cfg_new 0
    FATAL: tb/link/bgs_link_tb.sv:543: LINK-CHECK FAIL bgs_top: 145 of 7266 trials failed

No group taken outside the link's reset was unstable. The misses are loads of ``cfg`` under
``link_rst_n``, after ``rst_n``, within one clk period of a change of ``cfg_data``; they are
overwritten before ``cfg_valid`` rises (``tb/link/README.rst``). With ``cfg`` loaded only while
``link_rst_n`` is high, a copy passes all 7266 trials. On the register block as it was before
``87ba375`` (``tests/cases/sim_link_load_in_reset``), 853 trials fail, with 166 unstable
captures outside the link's reset at clk periods of 2.9 ns and more; ``make sim-cases``
passes with that case.

Not done
--------

- ``make signoff`` ended with ``signoff: failed: eco2:report-clocks(2)``: every whole run
  passed, and the eco2 top's clock report is the one step that did not.
- No new eco2 top was built for the clock report's miss, and no RTL change was made for
  the link check's miss; either needs new layouts and another run of this kind.
- ``sim-link`` is in ``make signoff`` from ``c9de842`` on, after this run's commit.
- ``make ci`` in a fresh clone of ``c9de842`` with an empty ``HOME``: 9 passed, 0 failed
  (31 min, beside this run).
