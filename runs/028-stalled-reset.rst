028: the top bench's stalled-result-port reset, and make signoff of c8a0edb
===========================================================================

A copy of ``rtl/top/bgs_top_merge.sv`` without the reset of ``skid_valid`` (line 125) passed
every run of the top bench and every step of ``make ci``. Commit ``9c8c585`` ends the top
bench's ``reset_clk`` run with ``rst_n`` while the result port is stalled
(``tb/top/README.rst``), and ``c8a0edb`` regenerates the ECO patches' context on the new
bench. No RTL, constraint or layout script changed, so every layout is the same as in run
027.

Bench runs
----------

All in Verilator 5.046 on this machine, over one build of the bench each:

=========================================  ===============================================
run                                        result
=========================================  ===============================================
the twelve sign-off runs, present RTL      ``BENCH PASS`` each, 24.6 s one after another
``reset_clk`` seeds 1 to 5, present RTL    ``BENCH PASS``; the lanes stopped taking pixels
                                           with 3,600 of 4,096 pixels queued
``reset_clk`` seeds 1 to 5, patched copy   ``BENCH FAIL`` at the first beat after the
                                           release, for example seed 1: ``lane 2 result
                                           beat 77812c43 user 1 last 0 with none expected``
the twelve sign-off runs, patched copy,    ``BENCH PASS`` each (the fault passed every run
bench of ``846cac7``                       before this phase)
``tb/top/check_faults.sh``                 13 output faults and the RTL case
                                           ``bench_merge_skid_no_reset`` caught, the clean
                                           run passes (3 min 38 s)
=========================================  ===============================================

Poppy (four states) passed ``reset_clk`` with ``--seed 1`` on the present RTL and failed on
the patched copy with the same kind of line (lane 3, ``d0a03080``). Its RTL run of the reset
check (``bgs_top_reset_tb``, as ``make sim-reset`` runs it) also fails on the patched copy:
``res_tvalid``, ``res_tuser`` and ``res_tlast`` unknown in 397 of 431 clk cycles after reset.

make signoff
------------

``make signoff RECORD=--record THREADS=6 SIGNOFF_JOBS=11`` ran in a fresh clone of
``c8a0edb`` under ``/work`` (so ``lock`` compares), with ``build/`` linked to an empty folder,
on a new machine; it started at 14:58. ``make ci`` ran beside it until 15:21 and the partial
runs below from 16:53 to 17:30, so the base top's whole run took two hours instead of run
027's 83 minutes. The base top's ``final.def`` equals that of the build in the project's
folder (same MD5), and the top pictures of the base and eco2 tops, scaled as in
``runs/img``, are pixel for pixel those of run 026 (``compare -metric AE`` gives 0).

==========================  ======  =======================================================
step                        status  last line or verdict
==========================  ======  =======================================================
eco1-equiv, eco2-equiv      0       EQUIVALENT
eco1/eco2 lane and top      0       built
handoff                     0       six hand-off folders
own-checks                  0       ``check selftest: 13 of 13 cases as expected``
sim-scan, sim-reset         0       PASS (2 and 4 runs)
sim-link                    0       PASS
report-flat, report-clocks  0       PASS (4 runs each)
eco1, eco2 scripts (5+5)   0       PASS each
bgs_lane                    0       SIGNOFF PASS, 28 passed (ended 15:25)
bgs_top                     0       SIGNOFF PASS, 29 passed (15:25 to 17:26)
bgs_lane_eco1               0       SIGNOFF PASS, 29 passed (17:26 to 17:41), 1 ECO cell
bgs_top_eco1                0       SIGNOFF PASS, 30 passed (17:41 to 19:50): setup +4.3 ps,
                                    hold +8.5 ps, 306.6 mW, frozen 4 of 4, levels 1 of 1,
                                    goals 3 of 3, mutants 29 of 30 and 18 of 20 (survivors
                                    9, 92 and 99; 16 caught by ``frames``)
bgs_lane_eco2               0       SIGNOFF PASS, 29 passed (19:50 to 20:05): setup +23.6
                                    ps, hold +3.2 ps, 52.6 mW, 64 ECO cells
bgs_top_eco2                none    started at 20:05, not ended when this record was written
==========================  ======  =======================================================

The base top's whole run, the run's own lines::

    PASS  bench        16 of 16 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  gatesim      24 of 24 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  lvs          7 of 7 items passed, 2111 s
    PASS  crossings    9 of 9 items passed, 2990 s
    PASS  slack        36 of 36 items passed, 3718 s
    PASS  clocks       16 of 16 items passed, 5361 s
    PASS  ir           2 of 2 items passed, 7052 s
    PASS  routing      5 of 5 items passed, 7147 s
    figures: bench_pixels_per_cycle=0.877 synth_cells=32945 ... power_mw=306.56 period_ns=0.943
      setup_slack_ns=0.004286 hold_slack_ns=0.008454 timed_endpoints=57961 exceptions=16
    SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines 99.6%, branches 99.1%, mutants 96.7% of all and 90.0% of control (survivors 9, 92 and
99, as in run 027). ``runs/signoff.csv`` came out unchanged from the lane's and the base
top's whole runs.

.. image:: img/026-top-final.png

The base top (``build/bgs_top/final.png`` of this run, pixel for pixel run 026's picture at
this scale).

Partial runs of the ECO tops
----------------------------

``signoff run signoff/bgs_top_eco2.toml --only bench,coverage,mutants,gatesim -j 4`` and the
same for ``bgs_top_eco1``, each with its own ``--out``, on the clone's build of the patched
sources, while the base top's whole run went:

=============  ==================================================================
run            result
=============  ==================================================================
bgs_top_eco2   SIGNOFF PARTIAL, 4 passed: bench 16 of 16, coverage 3 of 3, gatesim
               24 of 24, mutants 29 of 30 and 17 of 20 (survivors 9, 92, 99 and 104;
               12, 16 and 22 caught), 0.877 pixels/cycle
bgs_top_eco1   SIGNOFF PARTIAL, 4 passed: bench 16 of 16, coverage 3 of 3,
               gatesim 24 of 24, mutants 29 of 30 and 18 of 20 (survivors 9, 92 and
               99; 16 caught)
=============  ==================================================================

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone of ``c8a0edb`` under ``/work``: 9 passed,
0 failed, in 22 minutes beside the sign-off. Its top bench check ran the new phase, and its
mutant check left survivors 9, 92 and 99.

Not done
--------

- The chain's last whole run, ``bgs_top_eco2``, had not ended when this record was
  written, so ``make signoff`` gave no final line. The eco2 top's checks that the bench
  change can touch (bench, coverage, mutants, gate-level simulation) passed in the partial
  run above; its other checks judge layouts and netlists that are the same as in run 027,
  where its whole run passed. No single ``make signoff`` of the head has therefore ended
  with every run passed.
- The lanes and tops were not laid out again beyond this run's own build from the clean
  clone; no layout input changed.
- The mutant check's survivors (9, 92 and 99, and 104 at the eco2 top) stay listed in
  ``README.rst``; this run did not try to catch them.
