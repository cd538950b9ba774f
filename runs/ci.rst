CI: ``make ci`` and the floorplan checks
=======================================

``make ci`` (from ``ci.mk``) runs nine steps in order and stops at the first failure. Each
sign-off call passes only on exit 0 with a ``SIGNOFF PASS`` or ``SIGNOFF PARTIAL`` line, and
runs on four cores (``SIGNOFF_JOBS``). The last line is the summary, counted over steps
(``N passed, N failed``), and the steps that did not run are listed above it.

=================  ==========================================================================
step               what it runs
=================  ==========================================================================
``lock``           ``signoff lock``
``lane-signoff``   lane sign-off with ``lock,design,bench,coverage,mutants``
``top-signoff``    top sign-off with ``lock,design,bench,coverage,mutants``
``flow``           ``make ci-flow``: the lane through placement, then ``netlist.v``
``equiv``          ``make lane-equiv``: the placed lane netlist against the lane RTL
``lane-early``     early sign-off on ``build/bgs_lane/place.def``
``top-early``      ``make top-place`` and the lane's TT and FF models, then early sign-off on
                   ``build/bgs_top/place.def``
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

The result pins (``res_*``) end 0.1 um short of the notch's vertical edge, because a pin
right on that edge broke the router's end-of-line spacing to the empty notch. The pin check
therefore counts a shape that ends within 0.2 um of the notch edge as on it. The test ports
of the top (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, 46 pins) have no edge in
the specification, so the pin check lists them as unruled and does not judge them.

Results on the current layouts:

==================  ==========================  ==========================  ==========================
check               lane placed                 top placed                  routed (``final.def``)
==================  ==========================  ==========================  ==========================
start_utilization   46.00%                      n/a                         n/a
placed utilization  47.90% (reported only)      n/a                         lane 50.28%
channels            n/a                         4 x 10.80 um                4 x 10.80 um
slvt                0 of 28,545                 0 of 59,869                 0 of 31,035 and 0 of 66,398
orientation         8 macros                    16 macros                   pass at both levels
halo                pass                        pass                        pass at both levels
pins                706 pins                    872 pins, 46 unruled        706 and 872 pins
layers              no wires yet                no wires yet                610,491 and 2,022,184
                                                                            segments within range
scan                open, not stitched          open, not stitched          4 and 22 chains, every
                                                                            scan flop on one
==================  ==========================  ==========================  ==========================

The placed columns come from the CI clone below, the routed column from ``check_all.sh`` on
the final layouts of both levels. Before the 0.2 um allowance the top's pin check failed on
both layouts with 38 result pins ``on the none edge, wanted notch edge``.

The scan check fails on the placed DEFs because the chains are stitched at the next stage.
In CI it is therefore an open item (``CHECK_OPEN`` in ``ci.mk``): the step passes while the
scan check fails for the listed levels, and it fails as soon as an open item passes, so that
the list is kept current.

Each check was seen to fail on a bad input from ``tests/cases/check_*``, and the stitched
scan case was seen to pass (13 of 13 cases as expected):

=========================  ===================================================================
case                       bad input and the line it gave
=========================  ===================================================================
start_utilization          1x scan flops turned 4x: 51.19%
channels                   lane 0 moved 4.32 um east: lane 1 to lane 0 15.12 um
slvt                       every RVT cell turned SLVT: 22,434 of 28,545 (78.6%)
orientation                an east line buffer mirrored: MY in the east column
orientation_top            lane 1 turned R0: R0 in the lower row
halo                       a tap 0.74 um from the west column: in the keep-out
pins                       ``res_valid`` moved to the south edge
pins_top                   ``ahb_hwrite`` moved to the short arm's south edge
pins_notch                 ``res_tdata[0]`` ending 0.3 um short of the notch edge: on the
                           none edge
layers                     one net routed on M7 in the lane
layers_settings            a lane setup with ``signal_layers`` M2-M8
scan                       four chains, the last one flop short: 1 scan flop on no chain
scan_stitched              four stitched chains: pass, 4 chains hold all 8 scan flops
=========================  ===================================================================

Equivalence
-----------

The reference is the lane RTL without ``scan_out``. The candidate is a copy of the placed
netlist with ``scan_out`` made internal and, while the chains are open, every SI pin tied
low (6,350 pins), with ``scan_en`` held at 0. Registers are free rather than paired, because
the RTL's register arrays do not pair with the flops by name. The job file gives the reason
for each such setting. The details are in ``tools/``.

Without help the search ran out of its 1,800 s budget with 29 compare points open. A second
try gave it the inner stages of another synthesis as hints, and still ended with 14 points
open. That synthesis was not the one whose netlist had been placed. We now run a
second synthesis inside the step, with the flow's RTL, SDC, libraries and script, keep its
stages, and check that its netlist is byte-identical to ``build/bgs_lane/synth.v`` before
the stages are given to the search. The flow's own netlist is not touched. The proof is now
decided in seconds, with every point proved equivalent (the log lines are in
``tools/README.rst``):

===================================  ===========================  ========
hints                                verdict                      time
===================================  ===========================  ========
none                                 undecided, 29 points open    1,794 s
stages of a non-matching synthesis   undecided, 14 points open    1,800 s
stages of a matching synthesis       equivalent (exit 0)          9-14 s
===================================  ===========================  ========

The budget is now 600 s. The step was seen to fail on two bad inputs: a placed netlist with
one ``AND2x2`` turned ``OR2x2`` (exit 1, not equivalent, first seen at ``mdl_wr_data[208]``)
and a synthesis netlist that differs from the hint run by one cell (the step stops before
the proof).

CI run
------

``.ci/run`` was run in a fresh clone of commit ``aa21736``, with an empty ``HOME``,
``CI=true``, no standard input and ``build/`` a plain folder. A whole top sign-off of the
main checkout ran on 8 cores at the same time, so the times are upper figures. The run took
1,048 s and ended::

   not run: selftest checks
   6 passed, 1 failed
   make: *** [ci.mk:25: ci] Error 1

============  ==========  ======  ====================================================================
step          result      time    note
============  ==========  ======  ====================================================================
lock          pass        1 s
lane-signoff  pass        280 s   PARTIAL, 5 passed
top-signoff   pass        529 s   PARTIAL, 5 passed. Mutants 29 of 30 (all), 17 of 20 (control)
flow          pass        16 s    WNS +33.2 ps at SS, 30,439 cells
equiv         pass        20 s    equivalent, see above
lane-early    pass        105 s   PARTIAL, 5 passed
top-early     FAIL        97 s    no ``build/bgs_lane/bgs_lane_tt.lib``: ``sdc``, ``constrained`` and
                                  ``exceptions`` could not run
selftest      not run
checks        not run
============  ==========  ======  ====================================================================

The top's early run times the lanes at SS, TT and FF, but ``make top-place`` builds only
the lane's SS model. This is also why ``top-early`` failed on the same three checks in the
first clone. The step now builds the TT and FF models first (commit ``556fc26``). The last
three steps were then run in the same clone, updated to that commit, with ``CI_STEPS`` set:

============  ==========  ======  ====================================================================
step          result      time    note
============  ==========  ======  ====================================================================
top-early     FAIL        167 s   ``sdc`` fails, ``constrained``, ``exceptions`` and ``placement`` pass
selftest      pass        27 s    13 of 13 cases as expected
checks        pass        15 s    every check passes but scan, which is open at both levels
============  ==========  ======  ====================================================================

The ``sdc`` check fails on the scan ports, which the functional SDC and the top's sign-off
settings give no outside delay::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0] ns as written at SS (max above 0)
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0] ns as written at SS (max above 0)

The same two items fail in an early run on the main checkout's placed top at the same
commit. The sign-off wants a maximum delay above zero on these ports in functional mode,
so the functional SDC and the ``scan_*`` entry of the top's sign-off settings need a budget
other than 0 ns (or the ports must be kept out of functional timing in a way the sign-off
accepts). Until then ``make ci`` ends at ``top-early``.

Adding up the steps of the two runs, a whole passing ``make ci`` takes about 1,200 s (some
20 minutes), well within CI's 180-minute limit. The top's coverage and mutants take most of it (about 440 s
of the 529 s step at four cores).

Earlier clones, for comparison:

============  ==============  ==============  =====================================================
commit        stopped at      run time        cause
============  ==============  ==============  =====================================================
``191ec8b``   lane-signoff    393 s           lane bench ``rows`` and ``stalls,seed=2`` failed
``491bd59``   equiv           1,120 s         proof stopped after 702 s, still undecided
``aa21736``   top-early       1,048 s         no TT lane model, then the scan port delays
============  ==============  ==============  =====================================================
