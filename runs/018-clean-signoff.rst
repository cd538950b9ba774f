018: one ``make signoff`` of all three revisions from a clean checkout
======================================================================

Commit ``31353bd`` was cloned into an empty folder, with ``build/`` a link to an empty
folder, and built and signed off by one command at six threads::

    make signoff RECORD=--record THREADS=6

started at 23:32. ``31353bd`` is the first commit in which the whole runs form one chain
while the revisions build, the hand-off is written and the own scripts run beside it (at
most three steps at once); the design, constraint, flow and sign-off files are those of
``236d9f5`` (runs 016 and 017).

The eco2 top's whole run, the last of the chain, started at 04:34 and was stopped at 04:38
with the command, after its design, equivalence and bench checks had passed. It was
started again alone in the same clone at 09:07, with the command that the chain gives it::

    signoff run signoff/bgs_top_eco2.toml --out build/signoff/bgs_top_eco2 -j 8 --record

so ``make signoff`` itself gave no verdict line in this run. The release runs of the base
and eco1 tops (run 019) ran in the same clone between the two.

Builds
------

Every layout is byte for byte the one already signed off (SHA-256 of the files, first 12
digits, compared with the working copy of runs 016 and 017)::

    7ac33720fba5  build/bgs_lane/final.gds        (runs 005, 014)
    0a982cbcee28  build/bgs_top/final.def         (runs 012, 014)
    ae0d36010e21  build/bgs_top/final.gds         (runs 012, 014)
    e0b5457f3e76  build/eco1/bgs_lane/final.gds   (run 016's working copy, as run 007)
    aa9799020883  build/eco2/bgs_lane/final.def   (run 016's build)
    dd0ef7d2822e  build/eco2/bgs_lane/final.gds   (run 016's build)
    a18d90244c10  build/eco2/bgs_top/final.def    (run 016's build)
    276ec9b5cab1  build/eco2/bgs_top/final.odb    (run 016's build)

=============================  ===========  ==============================================
step                           ended        result
=============================  ===========  ==============================================
base, both levels to GDS       23:44        built (make's first prerequisites)
eco1 source, equivalence       23:50        EQUIVALENT
eco1 lane, eco1 top            23:52        built
eco2 source, equivalence,      00:55        EQUIVALENT (lane and top); the ECO counts are
lane and top                                run 016's: 155 added, 9 moved of 85,330, 242
                                            nets of the change rerouted
hand-off                       00:58        all six folders, nothing left out
=============================  ===========  ==============================================

The eco2 top as this build drew it (``build/eco2/bgs_top/final.png``, scaled to 700 pixels;
the same layout as run 016's picture):

.. image:: img/018-clean-eco2-top-final.png

Whole sign-off runs
-------------------

One at a time, in the order of the chain (the run's own log lines)::

    SIGNOFF PASS bgs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bgs_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 228 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bgs_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed, 153 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bgs_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============  =========  ==========  ==========  =========  ======  ===============
level           setup SS   hold FF     power TT    IR drop    cells   whole run
==============  =========  ==========  ==========  =========  ======  ===============
bgs_lane        +28.2 ps   +6.8 ps     52.7 mW     0.45%      27,183  23:44 to 00:05
bgs_top         +33.1 ps   +9.4 ps     306.7 mW    1.11%      33,018  00:05 to 02:06
bgs_lane_eco1   +28.2 ps   +6.8 ps     52.7 mW     0.45%      26,652  02:06 to 02:22
bgs_top_eco1    +33.1 ps   +9.4 ps     306.7 mW    1.11%      33,018  02:22 to 04:17
bgs_lane_eco2   +28.2 ps   +6.8 ps     52.8 mW     0.45%      27,330  04:17 to 04:34
==============  =========  ==========  ==========  =========  ======  ===============

(cells: synthesized, as sign-off counts them; 0.784 pixels/cycle at both tops.) ``RECORD=--record`` wrote the same figures
as before: ``runs/signoff.csv`` in the clone was unchanged. The first two runs took longer
than in run 014 (21 min and 2 h 1 min against 13 min and 1 h 34 min) because the builds and
scripts ran beside them.

Own scripts
-----------

Every script ended with status 0, on the base::

    bgs_top PASS channels: u_lane0 to u_lane2 10.80 um, ... (limit 12.0 um)
    bgs_top PASS scan: 22 chains hold all 12466 scan flops
    sim-scan: PASS (2 runs)         bgs_lane 4 chains, bgs_top 22 chains shifted
    sim-reset: PASS (4 runs)
    FLAT-TIMING PASS func slow: setup WNS 23.1 ps TNS 0.0 ps (0 failing), hold WNS 26.0 ps
    FLAT-TIMING PASS func fast: setup WNS 202.5 ps TNS 0.0 ps (0 failing), hold WNS 7.8 ps
    report-clocks: PASS (4 runs)    bgs_top func: insertion clk ss 572/607/646 ps

and on eco1 and eco2 (revision-checks, sim-scan, sim-reset, report-flat, report-clocks)::

    eco1  bgs_top PASS scan: 22 chains hold all 12466 scan flops
    eco2  bgs_top PASS scan: 22 chains hold all 12466 scan flops
    eco2  SCAN-CHECK PASS bgs_lane: 4 chains shifted, longest 1591 flops
    eco2  FLAT-TIMING PASS func fast: setup WNS 200.4 ps ..., hold WNS 7.8 ps

Not done
--------

- The eco2 top's whole run in this clone, started again at 09:07, had not ended when this
  was written (11:02). Every check that had ended by then passed, among them ``frozen`` 5
  of 5, ``slack`` 36 of 36, ``lvs`` 7 of 7 and ``ir`` 2 of 2; ``drc`` and ``routing`` were
  still running. It was stopped at about 11:05, with every run on the machine, before
  ``drc`` and ``routing`` ended, so it has no verdict; its log's last line is the ``lvs``
  PASS. The eco2 top's release run on ``43a318b`` (run 023) passed on the same layout.
- ``make signoff`` did not reach its own verdict line, because the chain was stopped in its
  last step; every other step's status file holds 0.
