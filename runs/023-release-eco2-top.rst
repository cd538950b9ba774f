023: release run of the eco2 top with the bench change
======================================================

The bench change of run 022 changes the stimulus of one sign-off bench command of the eco2
top (``frames`` with seed 1, whose old draw overlapped the open frame), and the eco2 top's
whole run of run 018 was stopped before it ended. Its release run ran alone in the clean
clone of run 018 at ``43a318b``, right after run 021::

    signoff run signoff/bgs_top_eco2.toml --out build/release2/bgs_top_eco2 -j 8 --release

The ``levels`` check read the eco2 lane's whole run of run 018 (same GDS and RTL). The
layout is that of runs 016 to 018 (``build/eco2/bgs_top/final.def`` ``a18d90244c10``).

=================  =================  ==============================================================
configuration      time               verdict
=================  =================  ==============================================================
``bgs_top_eco2``   14:09 to 15:54,    SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt,
at ``43a318b``     1 h 45 min         faults (``record`` 17 of 17, ``frozen`` 5 of 5, ``levels`` 1 of 1,
                                      ``goals`` 3 of 3)
=================  =================  ==============================================================

Excerpt (the run's own lines)::

    PASS  frozen       5 of 5 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  lvs          7 of 7 items passed, 1127 s
    PASS  drc          3 of 3 items passed, 2471 s
    PASS  slack        36 of 36 items passed, 2776 s
    PASS  ir           2 of 2 items passed, 4889 s
    PASS  routing      5 of 5 items passed, 5240 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_cycle=0.782 synth_cells=32860 ... power_mw=306.78 period_ns=0.943
      setup_slack_ns=0.031015 hold_slack_ns=0.009424 timed_endpoints=57991 exceptions=14 ... eco_cells=164
    SIGNOFF PASS bgs_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The mutant check caught 90.0% of all mutants (27 of 30, at least 85% needed) and 85.0% of
control mutants (17 of 20, at least 70%); the survivors are 9, 12, 22, 92, 99 and 104, as in
run 017 (``tb/top/README.rst`` in the eco2 patch lists them).

The eco2 top as drawn by the build (the picture of run 018; same DEF):

.. image:: img/018-clean-eco2-top-final.png
