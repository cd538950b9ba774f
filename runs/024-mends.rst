024: three RTL mends and new layouts of the three revisions
============================================================

Commit ``87ba375`` mends three defects of the RTL, and ``60c7e42`` and ``ec63feb`` add the
bench tests that fail without them:

==========================  ==================================  ==================================
defect                      test, RTL before ``87ba375``        same test, ``87ba375``
==========================  ==================================  ==================================
a cut right after a short   top ``malformed``, new last phase:  BENCH PASS in every run of both
row ends the row at the     BENCH FAIL (843 errors, first       benches
next burst boundary         ``lane 0 result beat 31: got
                            000ebc00 user 1 last 1``); lane
                            ``cut``, both seeds, new last
                            phase: BENCH FAIL (``mdl_wr_end
                            where model 22 was expected``)
R write queue drains at     top ``workload`` (whole bursts,     BENCH PASS, 0.877 pixels per
2/3 beat a cycle while one  normal frames): BENCH FAIL, 0.605   cycle; ``rqueue`` BENCH PASS
lane's burst is at its      pixels per cycle; ``rqueue``:
head                        BENCH FAIL (rready low in 764
                            cycles)
``hresetn`` resets four     sign-off ``crossings`` with         PASS, 9 of 9, in the top's whole
AHB-Lite flops from the     ``hresetn`` named asynchronous:     run on ``67900ea``
pin                         FAIL (below)
==========================  ==================================  ==================================

The other nine runs of the top bench, and the other ten of the lane bench, print the same
lines as before. The twelve runs take 21.3 s (top) and 2.1 s (lane) in Verilator. The old workload (three 128 x 8 frames a
lane, the first an initialization frame, beat-interleaved R) gives 0.784 on the old RTL and
0.840 on the new.

The crossing check on the previous netlist, with the settings of ``87ba375`` (``signoff run
signoff/bgs_top.toml --only crossings`` on a checkout of ``3cb27d5`` with the new SDC and
settings copied in)::

    FAIL  crossings    8 of 10 items passed, 132 s
      fail synchroniser/hresetn: hresetn to u_regs.ahb_hreadyout: stage 1 of 2
        (u_regs.ahb_hreadyout) must feed one flip-flop of its own clock and nothing else, ...
        hresetn to u_regs.error_phase: logic between stage 1 (u_regs.error_phase) and
        u_regs.ahb_hresp takes ahb_hready, ahb_hsel, ahb_hsize[0] and 3 more ...

``87ba375`` also holds ``cfg_data`` still through either reset. An event model of the two
handshakes, written from the RTL outside the repository, showed the clk side taking a group
torn between a commit and the reset values when ``hresetn`` fell with that commit on its way
and the ``clk`` period was above about ``hclk`` - 0.47 ns (1 to 24 of 200 trials at ratios
1 to 4, none at 0.84). With the hold it found none at the same ratios. No bench test covers
this case, because the bench runs ``clk`` at 0.943 ns.

Layouts
-------

Every layout was built again at six threads, twice for the top. The first top, from
``87ba375``, failed sign-off's ``clocks`` (below), so ``67900ea`` changes the flow's port
registers and the top and both revision tops were built again from it; the lane came out byte
for byte the same (``final.def`` ``66f3a25fc7be``), and a second build of the top gave the
same layout (``8efe9e6c85ae``). A comment change in ``bgs_top_rd_lane.sv`` before that also
left the first top byte for byte the same.

=====================  ========================  ====================  ========================
level                  cells after synthesis     flow, setup / hold    change
=====================  ========================  ====================  ========================
bgs_lane               26,650 (26,642 counted    +16.5 / +7.7 ps       resynthesized
                       by sign-off)
bgs_top, first         32,952                    +3.9 / +8.9 ps        resynthesized
bgs_top, ``67900ea``   32,952                    +3.1 / +6.7 ps        port registers balanced
                                                                       as sign-off counts them
eco1 lane              base + 1                  +16.5 / +7.7 ps       1 OR2, 3 nets rerouted
eco2 lane              base + 64                 +16.5 / +3.7 ps       64 added, 0 moved, 139
                                                                       nets rerouted
eco2 top on the first  base + 148                +3.4 / +8.9 ps        148 added, 5 moved, no
top                                                                    router violation
eco2 top on            base + 220                +3.7 / +6.7 ps        220 added, 6 moved, 232
``67900ea``                                                            nets rerouted, 11 base
                                                                       nets routed again first,
                                                                       no router violation
=====================  ========================  ====================  ========================

The eco2 lane's ECO first ended at -69.7 ps (floor flops to the scale registers) and
-36.1 ps (luma flops to the scale registers): on this base the luma path into the scale
table had 102 ps in hand, against 247 ps on the previous base, and the clamp takes about
140 ps. ``5be49d6`` puts the floor flops at the clamp and repairs setup on global routes with
only the change's cells free (176 cells open, 42 resized), after which the change's paths
have 112 ps and 124 ps and the lane's worst path is the base's own.

The base top of ``67900ea`` (``build/bgs_top/final.png``, scaled to 700 pixels):

.. image:: img/024-top-final.png

The eco2 lane (``build/eco2/bgs_lane/final.png``, scaled to 500 pixels):

.. image:: img/024-eco2-lane-final.png

Sign-off runs
-------------

One whole run at a time, each in a clone of the commit named, with ``build/`` linked to the
build folder of this record; ``--only`` runs beside them had folders of their own. The clones
of ``5be49d6`` stood outside the project's parent folder, so ``lock`` had nothing to compare
there (N/A); CI's ``signoff lock`` passes.

===========================  ==========  ===================================================
run                          commit      verdict
===========================  ==========  ===================================================
bgs_lane, whole, record      5be49d6     SIGNOFF PASS, 27 passed (11 min): setup +23.6 ps,
                                         hold +6.9 ps, 52.6 mW, IR drop 0.48%, mutants 100%
                                         and 95%
bgs_top, whole, record,      5be49d6     SIGNOFF FAIL, 26 passed (1 h 45 min); failed
first top                                ``clocks`` (port skew) and ``crossings`` (an entry
                                         for a path that does not exist); setup +13.7 ps,
                                         hold +8.4 ps, 307.9 mW; mutants 28 of 30 and 18
                                         of 20, survivors 9, 22, 92 and 99
bgs_top ``--only``           29796f9     PASS; mutants 29 of 30 and 18 of 20, survivors 9,
bench,coverage,mutants                   92 and 99 (22 caught by the new frames)
bgs_top ``--only``           5be49d6     ``crossings`` 9 of 9 with the entry removed, as in
crossings                                ``67900ea`` (first top)
bgs_top ``--only``           67900ea     ``clocks`` 16 of 16, ``slack`` 36 of 36, setup
clocks,slack                             +7.8 ps, hold +1.1 ps
bgs_top, whole, record       67900ea     SIGNOFF PASS, 29 passed (1 h 45 min): setup
                                         +7.8 ps, hold +1.1 ps, 307.9 mW, IR drop 1.11%,
                                         crossings 9 of 9, clocks 16 of 16, mutants 96.7%
                                         and 90.0%, coverage 99.6% of lines and 99.1% of
                                         branches
bgs_lane_eco1, whole,        67900ea     SIGNOFF PASS, 29 passed: setup +23.6 ps, hold
record                                   +6.9 ps, 1 ECO cell, ``frozen`` and ``goals`` pass
bgs_lane_eco2, whole,        67900ea     SIGNOFF PASS, 29 passed: setup +23.6 ps, hold
record                                   +3.2 ps, 64 ECO cells, ``frozen`` 6 of 6
===========================  ==========  ===================================================

The top's whole run on ``67900ea`` (the run's own lines)::

    PASS  crossings    9 of 9 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 560 s
    PASS  slack        36 of 36 items passed, 2668 s
    PASS  clocks       16 of 16 items passed, 4238 s
    PASS  ir           2 of 2 items passed, 5930 s
    PASS  routing      5 of 5 items passed, 6280 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_pixels_per_cycle=0.877 synth_cells=32936 ... power_mw=307.94 period_ns=0.943
      setup_slack_ns=0.007787 hold_slack_ns=0.001055 timed_endpoints=57961 exceptions=16
    SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its mutant survivors are the base's three (9, 92 and 99, ``tb/top/README.rst``).

The first top's failures::

    FAIL  clocks       14 of 16 items passed, 4175 s
      fail port_skew/func/SS/clk: 0.063098 ns (at most 0.04715),
        u_axi_wr.u_stage.count[0]$_DFFE_PP_/CLK at 0.6409, mean 0.5778; 2 of 825 port registers over
    FAIL  crossings    9 of 10 items passed, 4885 s
      fail other/hresetn: hresetn, u_hclk_reset.stage2_n: matches no crossing that an earlier
        entry has not taken

Sign-off counts as port registers every register whose data an input reaches and every one
that reaches an output, through any logic. The flow traced through buffers and inverters
only, so the two registers behind ``axi_wready``'s logic were never balanced. With the same
count in the flow, the tree's port balancing moved their leaf, and ``report-clocks``, which
shares the trace, reports the first top's registers at +56.5 ps against its 30 ps window. The
hclk synchronizer's test-mode bypass has no path from ``hresetn`` in the netlist that the
search finds, so its entry was dropped; the synchronizer entry passes, which the previous
netlist fails.

Own scripts
-----------

On the base layouts of ``67900ea`` (``make own-checks sim-scan sim-reset report-flat
report-clocks sim-cases check-selftest``), every one ended with status 0::

    bgs_top PASS channels: u_lane0 to u_lane2 10.80 um, ... (limit 12.0 um)
    bgs_top PASS scan: 22 chains hold all 12466 scan flops
    sim-scan: PASS (2 runs)         bgs_lane 4 chains, bgs_top 22 chains shifted
    sim-reset: PASS (4 runs)        bgs_top: 15 control outputs known in all 431 clk and 162 hclk cycles
    FLAT-TIMING PASS func slow: setup WNS 3.9 ps TNS 0.0 ps (0 failing), hold WNS 24.8 ps
    FLAT-TIMING PASS func fast: setup WNS 185.0 ps TNS 0.0 ps (0 failing), hold WNS 6.7 ps
    CLOCK-REPORT PASS bgs_top func: insertion min/mean/max clk ss 532/557/614 ps, ...
      port registers from the mean clk ss -15.5/+27.4 ps

On the first top the same scripts passed, but ``report-clocks`` did so only because it traced
the port registers as the flow did; with ``67900ea`` it fails that layout (``clk ss: 2 port
registers beyond 30.0 ps of the mean, worst +56.5 ps at u_axi_wr.u_stage.count[0]``).
``make ci`` in a fresh clone of ``67900ea`` with an empty ``HOME``: 9 passed, 0 failed.

Not done
--------

- No ``make signoff`` from a clean checkout: the layouts settled only at ``67900ea``, and the
  chain takes about six hours. The whole runs above ran in clones, one at a time.
- No whole run of ``bgs_top_eco1`` or ``bgs_top_eco2`` on these layouts.
- The lane's whole run was made at ``5be49d6``, before the lane bench's new phase
  (``ec63feb``); with it, sign-off's bench check alone passes 15 of 15.
- The eco2 top's mutant check was not run with the new ``malformed`` frames, so its
  survivors 12 and 22 are caught only on hand-made copies of the RTL.
- The ``cfg_data`` hold through a reset rests on an event model outside the repository; no
  bench run covers it.
