017: release runs (``--release``): the three lanes and the eco2 top
===================================================================

With every level of the three revisions signed off and ``signoff/pending`` empty (run 016),
the release runs began, one whole run at a time, in the working copy of run 016 at
``236d9f5`` (the same layouts: the base lane is run 005's byte for byte, the eco1 lane run
007's, the eco2 lane run 008's). Each is
``signoff run signoff/NAME.toml --out build/release/NAME -j 8 --release``; a release allows
no open item and compares the figures with ``runs/signoff.csv`` (``record``).

=================  ==========  =================================================================
configuration      time        verdict
=================  ==========  =================================================================
``bgs_lane``       12 min      SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
                               rebuilt, levels, faults (``record`` 15 of 15)
``bgs_lane_eco1``  13 min      SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                               levels, faults (``record`` 16 of 16, ``frozen`` 5 of 5)
``bgs_lane_eco2``  14 min      SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                               levels, faults (``record`` 16 of 16, ``frozen`` 6 of 6)
``bgs_top_eco2``   1 h 53 min  SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt,
                               faults (``record`` 17 of 17, ``frozen`` 5 of 5, ``levels``
                               reading the eco2 lane's whole run of run 015)
=================  ==========  =================================================================

Excerpt, ``bgs_lane``::

    PASS  slack        36 of 36 items passed, 115 s
    PASS  lvs          7 of 7 items passed, 134 s
    PASS  drc          3 of 3 items passed, 656 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS bgs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt, ``bgs_top_eco2`` (same figures as its recorded whole run of run 016)::

    PASS  frozen       5 of 5 items passed, 528 s
    PASS  lvs          7 of 7 items passed, 4234 s
    PASS  ir           2 of 2 items passed, 5082 s
    PASS  drc          3 of 3 items passed, 5297 s
    PASS  routing      5 of 5 items passed, 6484 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bgs_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Not done
--------

- The release runs of ``bgs_top`` and ``bgs_top_eco1`` (about two hours each) are still to
  run; release 1.0 is not signed off until they pass.
- The lanes' release runs were written to ``build/release``, not ``build/signoff``, so a
  top's ``levels`` check still reads the lanes' whole runs of runs 014 to 016.
