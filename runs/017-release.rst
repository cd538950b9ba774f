017: release runs (``--release``), the lane of each revision
============================================================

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
=================  ==========  =================================================================

Excerpt, ``bgs_lane``::

    PASS  slack        36 of 36 items passed, 115 s
    PASS  lvs          7 of 7 items passed, 134 s
    PASS  drc          3 of 3 items passed, 656 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS bgs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

- The release runs of the three tops (``bgs_top``, ``bgs_top_eco1``, ``bgs_top_eco2``), about
  two hours each, are not in this record; release 1.0 is not signed off until they pass. The
  eco2 top's was started after the lanes' (``build/release/bgs_top_eco2``).
- The lanes' release runs were written to ``build/release``, not ``build/signoff``, so a
  top's ``levels`` check still reads the lanes' whole runs of runs 014 to 016.
