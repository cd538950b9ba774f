019: release runs (``--release``) of the base and eco1 tops: release 1.0
========================================================================

The last two release runs ran one at a time in the clean clone of run 018 (commit
``31353bd``, built from an empty folder by ``make signoff``; its layouts are byte for byte
the signed-off ones, the base top's GDS ``ae0d36010e21`` and DEF ``0a982cbcee28``). Each is::

    signoff run signoff/NAME.toml --out build/release/NAME -j 8 --release

A release run allows no open item and compares the figures with ``runs/signoff.csv``
(``record``). The ``levels`` check of each top read the lanes' whole runs of run 018 under
``build/signoff`` (``bgs_lane`` and ``bgs_lane_eco1``, SIGNOFF PASS, same GDS and RTL).

=================  =================  ==============================================================
configuration      time               verdict
=================  =================  ==============================================================
``bgs_top``        04:57 to 07:03,    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,
                   2 h 6 min          rebuilt, faults (``record`` 16 of 16, ``levels`` 1 of 1)
``bgs_top_eco1``   07:05 to 09:07,    SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt,
                   2 h 2 min          faults (``record`` 17 of 17, ``frozen`` 4 of 4, ``levels`` 1 of 1,
                                      ``goals`` 3 of 3)
=================  =================  ==============================================================

With run 017 (``bgs_lane``, ``bgs_lane_eco1``, ``bgs_lane_eco2`` and ``bgs_top_eco2`` at
``236d9f5``, whose design, constraint, flow and sign-off files are those of ``31353bd``)
every level of the three revisions has now passed its release run.

Excerpt, ``bgs_top`` (the run's own lines)::

    PASS  lvs          7 of 7 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 2987 s
    PASS  electrical   13 of 13 items passed, 3508 s
    PASS  slack        36 of 36 items passed, 3513 s
    PASS  ir           2 of 2 items passed, 7334 s
    PASS  routing      5 of 5 items passed, 7532 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pixels_per_cycle=0.784 synth_cells=33018 ... power_mw=306.74 period_ns=0.943
      setup_slack_ns=0.033062 hold_slack_ns=0.009402 timed_endpoints=57959 exceptions=14
    SIGNOFF PASS bgs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpt, ``bgs_top_eco1`` (the base top's layout with the eco1 lanes; no cell added or
moved at the top, ``eco_cells=0``)::

    PASS  frozen       4 of 4 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 2919 s
    PASS  slack        36 of 36 items passed, 4140 s
    PASS  drc          3 of 3 items passed, 4693 s
    PASS  ir           2 of 2 items passed, 6821 s
    PASS  routing      5 of 5 items passed, 7324 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=306.73 period_ns=0.943 setup_slack_ns=0.033062
      hold_slack_ns=0.009402 ... eco_cells=0
    SIGNOFF PASS bgs_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The mutant check passed in both runs. In that of ``bgs_top`` 96.7% of all mutants and 90.0%
of control mutants were caught, with the three survivors that ``tb/top/README.rst`` lists
(mutants 9, 92 and 99). In that of ``bgs_top_eco1`` 93.3% and 90.0% were caught, and a
fourth mutant survived, which the base catches with ``reset_fabric``::

    16,all,survived,,"rtl/lane/bgs_lane_window.sv:77: u_lane0.u_window.above_left_samples[57]
      stuck at 1 (Yosys's $dff, pin Q, bit 57 of 64)"

It also survived the eco1 top's whole run of run 018. It is listed in ``tb/top/README.rst``
and a better test for eco1 is still to be written; the check passes because 28 of 30 mutants
were caught (at least 85% are needed, and 70% of control mutants), not because of that
mutant.

The base top as the clone's build drew it (``build/bgs_top/final.png``, scaled to 700
pixels; the layout of runs 012 and 014):

.. image:: img/019-release-top-final.png

Not done
--------

- A better top-bench test for mutant 16 of the eco1 top (above).
- The release runs wrote to ``build/release``, so a later top's ``levels`` check still
  reads the lanes' whole runs under ``build/signoff``.
