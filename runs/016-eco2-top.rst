016: the eco2 top built: the ECO stage split in two, and the base's nets rerouted in two rounds
=============================================================================================

Run 015 left the eco2 top unbuilt: every version of ``flow/eco/eco2_top.tcl`` ended with one
or more router violations in the 20 x 10 um spot of the channel between the lane rows, just
right of the channels' crossing. This run split the stage in two and changed only the second
half.

The split
---------

``flow/eco/eco2_top.tcl`` now makes the change, repairs it on its global routes and routes
it (up to five incremental calls), then writes ``eco_route.odb`` and
``eco_route.state.tcl`` (the change's nets and cells, the base's cell locations for the
moved-cell count, the touched path groups, all by name). ``flow/eco/eco2_top_close.tcl``
reads them and does the rest: the base's nets that the route lengthened are routed again
first, then filler, the repair on extracted wires, the final database, netlist, parasitics
and reports. ``eco/eco2.mk`` has a stamp for each half, so a change to the closing stage
starts from the saved database (about 25 minutes saved on each try).

The first half is the fourteenth version's, unchanged. Built by make in this run at six
threads, its database is byte for byte the one that the fifteenth version's build wrote
(``cmp``), which is the one the closing-stage tries below started from.

Closing-stage versions
----------------------

==  ===============================================  =========================================
v   change                                           result
==  ===============================================  =========================================
15  the base's nets over a slew or capacitance       round 1 took 25 nets (23 on the failing
    limit taken as victims with those of the         setup paths, the request path at
    failing setup paths, in one round                -105.7 ps; 4 pins over the slew limit,
                                                     ``_49331_/B`` at 1013 ps against 320):
                                                     70, 26, then 127 violations after three
                                                     calls (stopped)
16  round 1 takes the failing setup paths' nets      round 1: 23 nets, clean in one call,
    alone; round 2 adds the nets over a limit;       setup +34.8 ps; round 2: 2 nets
    round 3 only judges                              (``net25916``, 476 um routed for 113 um
                                                     in the base, ``_49331_/B`` at 940 ps;
                                                     ``net52119``, 458 um for 110 um,
                                                     ``rebuffer971/A`` at 687 ps): 2, 6, 3,
                                                     then 0 after four calls; round 3: setup
                                                     +35.2 ps, nothing over a limit, nothing
                                                     to repair
==  ===============================================  =========================================

Version 16 was first tried as a separate run of the closing stage on a copy of the saved
database, then committed, and the whole stage was built again by make from the committed
files (the figures below are that build's). A first-half change that moved the read-back
lane select (two AO22 and an OR2 a bit) out of the crowded spot into the channel between the
lane columns was started alongside and stopped once version 16 had routed clean; it is not
judged here and is not in the repository.

The eco2 top, as built
----------------------

.. image:: img/016-eco2-top-final.png

``make build/eco2/bgs_top/final.odb THREADS=6`` on the base of runs 012 and 014 (same
layouts) and the eco2 lane of run 008, from the files of ``1ba9ea3``: the first half took 28
minutes, the closing half 31 (the four calls of round 2 about 19 of them). The closing
half's database, netlist, DEF and SPEF are byte for byte those of the separate try of
version 16. ``make eco2-top`` then wrote the GDS, the picture and the top's LEF and SS, TT
and FF models (each corner in a session of its own).

========================================  ===============================================
figure                                    eco2 top
========================================  ===============================================
cells of the level (fillers left out)     85,330
cells added                               155: 87 of the change (16 AO32 and 27 INV of
                                          the floor writes and read-back among them) and
                                          68 buffers of its repair on global routes
cells moved                               9, each by one site (resized by that repair)
cells removed                             0
added and moved, share                    0.19% (the ECO's own count, against the
                                          level's cells; sign-off's goal counts against
                                          the 32,910 cells after synthesis)
nets routed again                         242 of the change; 25 of the base routed again
                                          first (23 on failing setup paths, 2 over the
                                          slew limit); sign-off's ``nets_rerouted`` finds
                                          1,860 nets whose wires differ from the base's;
                                          the others were moved by the router's calls
                                          while it made room (no other step of the stage
                                          rewrites wires)
router violations                         0
equivalence with the patched RTL          EQUIVALENT (``make eco2-top-equiv``, 11 s)
========================================  ===============================================

Touched paths, flow timing at SS (setup) and FF (hold), from ``eco2_top.before.rpt`` (the
base database with its SPEF, in the ECO session) and ``eco2_top.after.rpt``:

===============  ==================  ==================  ==================  ==================
group            setup, base (ps)    setup, eco2 (ps)    hold, base (ps)     hold, eco2 (ps)
===============  ==================  ==================  ==================  ==================
floor_write      +1300.0             +1343.1             +41.3               +51.4
floor_out        +2124.2             +1792.8             +19.2               +26.7
read_back        +1241.6             +1155.1             +49.6               +68.0
write_data       +1705.7             +1390.7             +30.0               +31.4
whole top        +42.5               +35.2               +9.5                +9.4
lane pins        untimed in base     +267.3              untimed in base     +82.7
===============  ==================  ==================  ==================  ==================

The project's own scripts on the eco2 layouts, run as ``make signoff`` runs them for a
revision (``LANE`` and ``TOP`` at ``build/eco2``), all PASS:

- ``revision-checks`` (new, ``scripts/check_all.sh`` on the revision's layouts): every
  floorplan and scan check; the top has 0 of 69,365 cells SLVT, 4 channels of 10.80 um, 872
  pins on their edges, wires within M1 to M7, 22 chains holding all 12,466 scan flops.
- ``sim-scan``: 4 lane chains (longest 1,591 flops) and 22 top chains (longest 2,190)
  shifted.
- ``sim-reset``: control outputs known in every cycle on the patched RTL and the
  synthesized netlists of both levels (4 runs).
- ``report-flat``: func setup +23.1 ps at SS, hold +7.8 ps at FF; shift passes (4 runs).
- ``report-clocks``: 4 runs; top insertion clk 574/611/654 ps and hclk 325/337/351 ps at SS.

Sign-off
--------

``signoff run signoff/bgs_top_eco2.toml --out build/signoff/bgs_top_eco2 -j 8 --record``
(whole run, 1 h 54 min, with ``signoff/pending`` emptied of the eco2 top's routing row),
excerpt::

    PASS  frozen       5 of 5 items passed, 717 s
    PASS  lvs          7 of 7 items passed, 2733 s
    PASS  drc          3 of 3 items passed, 2800 s
    PASS  power        4 of 4 items passed, 3800 s
    PASS  electrical   13 of 13 items passed, 4131 s
    PASS  slack        36 of 36 items passed, 4138 s
    PASS  routing      5 of 5 items passed, 6584 s
    PASS  ir           2 of 2 items passed, 6856 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_pixels_per_cycle=0.782 synth_cells=32860 ... power_mw=306.78
      setup_slack_ns=0.031015 hold_slack_ns=0.009424 ... eco_cells=164
    SIGNOFF PASS bgs_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +31.0 ps at SS (the base top: +33.1 ps), hold +9.4 ps at FF (the same), static drop
1.11% (limit 1.5%), 306.8 mW on the workload, 0.782 pixels a cycle on the eco2 bench. The
ECO count that ``goals`` bounds is 164 cells (155 added and 9 moved; sign-off also counts 12
of the base's cells resized),
against the 1% of 32,910 cells. The figures are in ``runs/signoff.csv`` (new rows
``bgs_top_eco2``). The run was a whole run without ``--release``: the command takes no
``--record`` with ``--release``, and a release compares with the record.

Not done
--------

- No ``--release`` run of this configuration in this run.
- The eco2 levels are built in a working copy on the base build of runs 012 and 014, not from
  a clean checkout; one ``make signoff`` of all three revisions from a clean checkout is still
  to run.
