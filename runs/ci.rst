CI: first runs of ``make ci`` and the floorplan checks
=====================================================

``make ci`` (from ``ci.mk``) runs nine steps in order and stops at the first failure. Each
sign-off call passes only on exit 0 with a ``SIGNOFF PASS`` or ``SIGNOFF PARTIAL`` line. The
last line is the summary, counted over steps (``N passed, N failed``), and the steps that did
not run are listed above it.

=================  ==========================================================================
step               what it runs
=================  ==========================================================================
``lock``           ``signoff lock``
``lane-signoff``   lane sign-off with ``lock,design,bench,coverage,mutants``
``top-signoff``    top sign-off with ``lock,design,bench``
``flow``           ``make ci-flow``: the lane through placement, then ``netlist.v``
``equiv``          ``make lane-equiv``: the placed lane netlist against the lane RTL
``lane-early``     early sign-off on ``build/bgs_lane/place.def``
``top-early``      ``make top-place``, then early sign-off on ``build/bgs_top/place.def``
``selftest``       ``make check-selftest``: every floorplan check on its bad input
``checks``         ``make check-floorplan``: the floorplan and scan checks of both levels
=================  ==========================================================================

Floorplan and scan checks
-------------------------

``scripts/check_floorplan.tcl`` reads a DEF with the kit's LEFs in OpenROAD and prints one
``PASS`` or ``FAIL`` line for each check. A missing file, a DEF of the wrong design, a setting
that cannot be read or a script error is a ``FAIL``. ``scripts/check_all.sh`` runs it on the
lane's floorplan DEF and on the last stage of each level (CI pins that stage to placement).

==================  ========  ===================================================================
check               levels    rule
==================  ========  ===================================================================
start_utilization   lane      cell area (taps left out) over the core less the macros, at the
                              floorplan, is 46% within 0.5 points
channels            top       each gap between neighbouring lanes is between 0 and 12 um
slvt                both      at most 35% of the level's own cells end in ``_SL``
orientation         both      lane line buffers MY in the west column and R0 in the east, with
                              their pins on the inner edge. Lanes MX in the lower row and R0 in
                              the upper. Top buffers R0 or MY
halo                both      no tap within the floorplan's tap halo of a macro, and no cell
                              over a macro
pins                both      lane pins on the north edge. Top: ``axi_*`` south edge of the short
                              arm, ``clk`` and ``rst_n`` south, ``pix*`` west, ``res_*`` the
                              notch's vertical edge, ``ahb_*``, ``hclk`` and ``hresetn`` north
                              edge of the tall arm
layers              both      the flow's ``signal_layers``, every pin shape and every routed
                              segment within M1 to M6 (lane) or M1 to M7 (top)
scan                both      4 chains (lane) or 22 (top) from ``scan_in`` to ``scan_out``, and
                              every scan flop on exactly one
==================  ========  ===================================================================

The test ports of the top (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, 46 pins)
have no edge in the specification, so the pin check lists them as unruled and does not judge
them.

Results on the current layouts:

==================  ==========================  ==========================  ==========================
check               lane placed                 top placed                  routed (``final.def``)
==================  ==========================  ==========================  ==========================
start_utilization   45.98%                      n/a                         n/a
placed utilization  47.45% (reported only)      n/a                         lane 50.45%
channels            n/a                         4 x 10.80 um                4 x 10.80 um
slvt                0 of 27,891                 0 of 60,333                 0 at both levels
orientation         8 macros                    16 macros                   pass at both levels
halo                pass                        pass                        pass at both levels
pins                706 pins                    872 pins, 46 unruled        pass at both levels
layers              no wires yet                no wires yet                609,902 and 2,190,287
                                                                            segments within range
scan                FAIL, not stitched          FAIL, not stitched          4 and 22 chains, every
                                                                            scan flop on one
==================  ==========================  ==========================  ==========================

The scan check fails on the placed DEFs because the chains are stitched at the next stage.
In CI it is therefore an open item (``CHECK_OPEN`` in ``ci.mk``): the step passes while the
scan check fails for the listed levels, and it fails as soon as an open item passes, so that
the list is kept current.

Each check was seen to fail on a bad input from ``tests/cases/check_*``, and the stitched
scan case was seen to pass:

=========================  ===================================================================
case                       bad input and the line it gave
=========================  ===================================================================
start_utilization          1x scan flops turned 4x: 51.10%
channels                   lane 0 moved 4.32 um east: lane 1 to lane 0 15.12 um
slvt                       every RVT cell turned SLVT: 19,630 of 27,891 (70.4%)
orientation                an east line buffer mirrored: MY in the east column
orientation_top            lane 1 turned R0: R0 in the lower row
halo                       a tap 0.74 um from the west column: in the keep-out
pins                       ``res_valid`` moved to the south edge
pins_top                   ``ahb_hwrite`` moved to the short arm's south edge
layers                     one net routed on M7 in the lane
layers_settings            a lane setup with ``signal_layers`` M2-M8
scan                       four chains, the last one flop short: 1 scan flop on no chain
scan_stitched              four stitched chains: pass, 4 chains hold all 8 scan flops
=========================  ===================================================================

Equivalence
-----------

The reference is the lane RTL without ``scan_out``. The candidate is a copy of the placed
netlist with ``scan_out`` made internal and, while the chains are open, every SI pin tied
low (6,350 pins), with ``scan_en`` held at 0. The details are in ``tools/eqcheck/``.

On the placed netlist of the CI flow, with a 1,800 s budget at three threads, the proof ended
undecided::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 29 compare points are not decided

so the ``equiv`` step fails. Register pairing by name was also tried and could not pair the
registers of the RTL's arrays (exit 2, unmatched registers). A third try gave the job the
inner stages of a second synthesis of the same RTL and script as hints. That halved the open
points but still ended undecided after 1,800 s at one thread::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 14 compare points are not decided

The hints came from a separate run whose netlist differs from the flow's, so they are not
part of the job. The equivalence of the placed
lane is therefore open.

CI run
------

The full script was run in a fresh clone of commit ``191ec8b`` with an empty ``HOME``,
``CI=true``, no standard input, ``build/`` a plain folder and three cores. It stopped at the
second step, and the later steps were then run in the same clone with ``CI_STEPS`` set:

============  ==========  ======  ====================================================================
step          result      time    note
============  ==========  ======  ====================================================================
lock          pass        2 s
lane-signoff  FAIL        393 s   bench ``rows`` and ``stalls,seed=2``: ``sts_long_rows`` one above the
                                  model, so coverage and mutants could not run
top-signoff   pass        108 s   PARTIAL, 3 passed
flow          pass        54 s
equiv         FAIL        1794 s  undecided, see above
lane-early    pass        509 s   PARTIAL, 5 passed
top-early     FAIL        170 s   ``sdc``, ``constrained`` and ``exceptions`` failed
selftest      pass        132 s   12 of 12 cases, run in the clone after updating it to ``6658137``
checks        pass        13 s    every check passes but scan, which is open at both levels
============  ==========  ======  ====================================================================

The times were taken with three cores shared by other runs, so they are upper figures. The
sign-off failures come from the bench and the sign-off settings of that commit, not from the
CI script.

A second clone, of commit ``491bd59``, was run the same way. There the lane bench passes:

============  ==========  ======  ====================================================================
step          result      time    note
============  ==========  ======  ====================================================================
lock          pass        1 s
lane-signoff  pass        364 s   PARTIAL, 5 passed
top-signoff   pass        37 s    PARTIAL, 3 passed
flow          pass        16 s
equiv         not known           stopped while the proof was still running
============  ==========  ======  ====================================================================

No whole run of ``make ci`` has passed yet. The equivalence step alone uses most of the
40 minutes that CI is meant to take, and it has not been decided within its budget.
