021: release run of the eco1 top with the above-left frames and the bench change
================================================================================

The eco1 top's bench changed twice after release 1.0 (run 019): ``b2aeacb`` adds the
above-left frames that catch mutant 16 (run 020), and ``a1ca222`` stops the bench from
preloading over an open frame (run 022). Its release run ran alone in the clean clone of run
018, brought to ``43a318b`` with ``git pull`` and ``make eco1 eco2`` (nothing rebuilt: the
layouts do not depend on the bench; the patched copies were made again)::

    signoff run signoff/bgs_top_eco1.toml --out build/release2/bgs_top_eco1 -j 8 --release

A first start of the same run at ``07abef1`` (11:21) was stopped after 47 minutes, when the
bench change was ready, so that the run would cover it. The ``levels`` check read the eco1
lane's whole run of run 018 (same GDS and RTL).

=================  =================  ==============================================================
configuration      time               verdict
=================  =================  ==============================================================
``bgs_top_eco1``   12:08 to 14:09,    SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt,
at ``43a318b``     2 h 1 min          faults (``record`` 17 of 17, ``frozen`` 4 of 4, ``levels`` 1 of 1,
                                      ``goals`` 3 of 3)
=================  =================  ==============================================================

Excerpt (the run's own lines)::

    PASS  frozen       4 of 4 items passed, 248 s
    PASS  mutants      2 of 2 items passed, 864 s
    PASS  lvs          7 of 7 items passed, 1472 s
    PASS  drc          3 of 3 items passed, 2828 s
    PASS  slack        36 of 36 items passed, 3279 s
    PASS  ir           2 of 2 items passed, 6249 s
    PASS  routing      5 of 5 items passed, 6754 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_cycle=0.784 synth_cells=33018 ... power_mw=306.73 period_ns=0.943
      setup_slack_ns=0.033062 hold_slack_ns=0.009402 timed_endpoints=57959 exceptions=14 ... eco_cells=0
    SIGNOFF PASS bgs_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The mutant check caught 96.7% of all mutants (29 of 30) and 90.0% of control mutants (18 of
20); mutant 16 is caught, and the survivors are 9, 92 and 99, those of the base top
(``tb/top/README.rst``). In run 019 it caught 93.3% with mutant 16 surviving.

The eco1 top has the base top's layout: its DEF is the base top's byte for byte
(``0a982cbcee28``); only the merged lanes in its GDS differ (``3da4f1b2eccb``). The picture
is that of run 019:

.. image:: img/019-release-top-final.png
