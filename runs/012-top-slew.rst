012: the top's slew closed at global route, and flat timing on the specification's reference
============================================================================================

Run 005 left 53 repeater inputs of long top nets over the 0.32 ns slew limit at SS. This run
found the cause, changed the flow where it lies, rebuilt the top and ran its whole sign-off.

.. image:: img/012-top-final.png

Cause
-----

On run 005's layout the 53 nets over the limit carry 0.7 to 1.3 times the capacitance that
the global-route estimate gives them, so the estimate was not wrong (run 006's record said
so and is corrected). They are two-pin repeater nets of 170 to 420 um of wire, routed round
the lanes and the buffer macros at up to three times their span::

    pin              slew   net      driver     wire    estimate  extracted
    rebuffer5056/A   617 ps net5055  BUFx5      403 um  66.5 fF   61.6 fF   (span 124 um)
    rebuffer5016/A   601 ps net5015  BUFx5      422 um  65.9 fF   62.2 fF

The global routes show those detours, but the flow repaired only setup and hold there, and
its repair on the routed database held every net but the trees of the ports under case
analysis (run 005: 224 slew violations counted, 67 left).

Changes
-------

1. ``flow/bgs_top/groute.tcl``: ``repair_design`` with 10% of the slew limit in hand on the
   global routes, ahead of the setup and hold repair. A hook before it
   (``tools/hooks/route_repair.tcl``) turns off the router's buffering of nets into and over
   the lanes against switching neighbours, which no limit asks for: the first build, with it
   on, inserted 29,234 buffers and resized 21,239 cells for 123 slew violations (stopped at
   global route). With it off::

       groute_before_repair: worst setup slack -151.5 ps ... worst hold slack -46.0 ps
       [INFO RSZ-0034] Found 123 slew violations.
       [INFO RSZ-0039] Resized 210 instances.
       [INFO RSZ-0038] Inserted 253 buffers in 220 nets.
       groute: worst setup slack 23.1 ps, total negative 0.0 ps; worst hold slack 6.9 ps

2. ``flow/lib/repair.tcl``: the routed repair also takes the nets of the pins still over a
   slew or capacitance limit, with every other net held, and ``flow/bgs_top/repair.tcl``
   runs it in up to three rounds, since a repeater that it adds can itself be routed round a
   macro (a ``BUFx2`` on 133 um of wire for a 48 um span read 342 ps in the second build)::

       repair: round 1
       routed: worst setup slack 37.6 ps, worst hold slack 3.8 ps, 144 slew and 0 capacitance violations
       routed: 5 nets over a slew or capacitance limit outside the case trees
       routed: 322 cells added or changed, 569 nets routed again
       repair: round 2
       routed: ... 1 slew and 0 capacitance violations
       routed: 29 cells added or changed, 55 nets routed again
       repair: round 3
       routed: nothing to repair
       final: worst setup slack 37.8 ps, total negative 0.0 ps; worst hold slack 9.5 ps

   (The 144 include 132 pins of the ``scan_en`` tree, which the repair has always taken.)

3. ``scripts/report_flat_timing.tcl``: the port budgets' reference register is taken among
   the top's own registers, as the specification counts the budgets (doc/plan.rst) and as
   sign-off of the top reads them. With the lanes flattened, the SDC's helper had counted the
   lanes' registers into the mean: the reference came 35 ps early at SS and about 50 ps late
   at FF, which made run 005's one flat miss (hold at FF on ``axi_awaddr[2]``, -8.3 ps). A
   bad-input case (an SDC without the reference) fails as it must. An earlier build that
   instead padded the outputs' hold by 60 ps for the flat reference was not kept: the pads
   took the flat setup at SS to -2.6 ps on ``axi_wdata[232]``.

4. The top's TT and FF timing models now read the lane's model of their own corner; before,
   every corner of the top's model read the lane's SS model.

Builds
------

Each build of the top took 13 to 15 minutes at six threads. The lane's final DEF is byte for
byte run 005's, so its sign-off (run 005) stands.

=====================  =================  ================  ==================  ===================
build                  groute repair      routed repair     flow's final        kept
=====================  =================  ================  ==================  ===================
1 (buffering on)       29,234 buffers     not reached       not reached         no, stopped
2                      253 buffers        1 round           +33.1 / +9.5 ps,    no: 6 pins over
                                                            6 slew pins         the limit
3 (output pads 60 ps)  233 buffers        1 round, 1,262    +32.0 / +9.7 ps,    no: flat setup
                                          cells             0 slew pins         -2.6 ps at SS
4                      253 buffers        3 rounds          +37.8 / +9.5 ps,    yes
                                                            0 slew pins
=====================  =================  ================  ==================  ===================

Build 3's layout had a partial sign-off run (``--only slack,electrical``): slack 36 of 36 and
electrical 13 of 14 items, the 14th asking for the top's slew row to be removed from
``signoff/pending`` since nothing failed under it.

Project scripts on build 4
--------------------------

::

    own-checks: floorplan and scan checks pass at both levels (channels 10.80 um, 22 chains
      hold all 12466 scan flops of the top)
    sim-scan: PASS (2 runs), 4 lane chains and 22 top chains shifted
    sim-reset: PASS (4 runs)
    report-flat: PASS (4 runs)
      FLAT-TIMING PASS func slow: setup WNS 23.1 ps TNS 0.0 ps (0 failing), hold WNS 26.0 ps
      FLAT-TIMING PASS func fast: setup WNS 202.5 ps TNS 0.0 ps (0 failing), hold WNS 7.8 ps
    report-clocks: PASS (4 runs), top insertion clk ss 572/607/646 ps, ff 363/390/424 ps;
      port registers from the mean clk ss -17.4/+21.4 ps, clk ff -15.5/+17.3 ps

Run 005's layout, read by the new flat script, passes too (setup +23.1 ps at SS, hold
+7.8 ps at FF).

Sign-off
--------

The whole sign-off of the top (``signoff run signoff/bgs_top.toml -j 8 --record``, commit
``fb9134b`` with the layout of build 4) ran twice. The first run passed 28 groups and failed
``levels``, since the lane's own whole run was not in that build folder::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bgs_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL bgs_top (not signed off): 28 passed; failed: levels; ...

The lane's GDS of this build is byte for byte run 005's, whose whole run passed (``SIGNOFF
PASS``, recorded); its report folder was put under ``build/signoff/bgs_lane``, and ``--only
levels`` then passed. The second whole run of the top, 1 h 24 min::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    figures: bench_pixels_per_cycle=0.784 synth_cells=33018 die_area_um2=1.8169e+05 ...
      power_mw=306.74 period_ns=0.943 setup_slack_ns=0.033062 hold_slack_ns=0.009402
    SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slew at SS is 308 ps at ``g_lane[3].u_wr.model_data[86]$_DFF_P_/D`` (limit 320 ps),
static drop 1.11% on both rails, setup +33.1 ps at SS, hold +9.4 ps at FF. The row is in
``runs/signoff.csv``.

==========================  ===============================  ===============================
class                       run 005                          run 012
==========================  ===============================  ===============================
slew at SS (sign-off)       53 pins, worst 617 ps            none, worst 308 ps (limit 320)
setup at SS (sign-off)      +20.8 ps                         +33.1 ps
hold at FF (sign-off)       +5.9 ps                          +9.4 ps
flat timing, hold at FF     -8.3 ps (reference among the     +7.8 ps (reference among the
                            lanes' registers too)            top's registers)
verdict                     SIGNOFF FAIL (electrical)        SIGNOFF PASS
==========================  ===============================  ===============================

Later commits change the ECO stage, the sign-off target and the routed repair's third router
call, which runs only where two calls leave violations; ``make lane-final top-final`` at
``c42dce7``, in a build folder of its own, rebuilt both final DEFs and the top's GDS byte for byte
(top DEF SHA-256 ``0a982cbc...``).
