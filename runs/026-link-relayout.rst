026: the link's load out of reset, the top laid out again, and mutant 16 at the eco2 top
=========================================================================================

Three changes, each with its own commit, on the layouts of run 025:

- ``7913a1a``: ``bgs_top_link`` loads ``cfg`` only while ``link_rst_n`` is high. Before,
  ``make sim-link`` failed 145 of 7266 trials, every one a load of a group that the register
  block was still changing, under the link's reset after ``rst_n``.
- ``492b093``: the top's hold and global-route stages read the SDC once their wires are
  estimated (below).
- ``f1d8e7e``: the eco2 patch's top bench ends its ``frames`` run with above-left frames
  for the base update rule, so mutant 16 no longer survives the eco2 top's mutant check.

The lane's RTL and flow did not change, and its layouts (base, eco1 and eco2) came out byte
for byte as in run 025, so the lanes' whole runs of run 025 stand and were not repeated.
Everything ran in the project's folder at six threads, with ``build/`` linked to a cache
folder that held run 025's layouts.

The top's first layout of the new RTL
-------------------------------------

The RTL change alone gave a new top layout that the flow closed at +1.1 ps setup and +1.2
ps hold. Sign-off's ``slack`` check (alone, own ``--out``) and the flat timing failed it::

    fail hold/func/FF: -0.001813 ns (at least 0), axi_rdata[20] to u_axi_rd.rdata_q[20]$_DFF_P_/D
    func.slow  FAIL  FLAT-TIMING FAIL func slow: setup WNS -30.9 ps TNS -2512.3 ps (104 failing)

The 104 flat misses were AXI4 write-data outputs, each behind up to eight hold buffers that
left 150.8 ps of hold slack at FF once extracted. They came from the global-route stage. Its
SDC had been read before any wire was estimated, and ``at_mean_arrival`` had taken as the
port budgets' reference a register behind lane 3's capture clock gate
(``g_lane[3].u_wr.model_data[110]``). On the global routes that register's clock came 125
ps after the port registers at FF (509.2 against 384.0 ps), against 56 ps on placement
estimates and 47 ps once extracted, so output hold read 41.6 ps short and was repaired in
full. The hold and global-route stages now read the SDC on their estimated wires, as the
clock, repair and final stages already did.

=============================  ====================  ====================
top, flow and own scripts      first layout          ``492b093``
=============================  ====================  ====================
flow setup / hold (final)      +1.1 / +1.2 ps        +2.5 / +10.5 ps
sign-off ``slack``             FAIL, hold -1.8 ps    PASS, 36 of 36
flat timing setup at SS        -30.9 ps (104)        +2.6 ps
flat timing hold at FF         +1.4 ps               +7.7 ps
clk port registers at SS       -15.8 / +12.2 ps      -14.2 / +10.0 ps
=============================  ====================  ====================

The global-route stage still adds thousands of hold buffers (7,901 before its repair ended)
and reads hold 126 ps short before it, because the global routes still read the deep clock
branches late. Only the reference is now picked on the same wires. The lane's stages read
the SDC as before.

Own scripts
-----------

All on ``f1d8e7e``'s build, with each revision's scripts pointed at its build as ``make
signoff`` does:

=======================  ======  ==========================================================
script                   status  result
=======================  ======  ==========================================================
own-checks               0       ``check selftest: 13 of 13 cases as expected``
sim-scan, sim-reset      0       PASS (2 and 4 runs)
sim-link                 0       7266 trials, 20915 captures, every group stable
report-flat              0       setup +2.6 ps at SS, hold +7.7 ps at FF
report-clocks            0       top port registers -14.2 to +10.0 ps at SS
eco1 scripts (5)         0       flat +2.6 / +7.7 ps, port registers -14.2 / +10.0 ps
eco2 scripts (5)         0       flat +3.1 / +3.7 ps, port registers -14.9 / +9.3 ps
sim-cases                0       every bad input fails as it must
=======================  ======  ==========================================================

On this base the eco2 top's ECO added 213 cells and moved 7 of 86,052, routed 239 nets of the
change and 77 of the base again, and left no router violation. The rst_n synchronizer's
second stage, at +35.1 ps in run 025, is now within the window. Both revisions' final
netlists were proved equal to their patched RTL (EQUIVALENT).

The base top's whole run
------------------------

``signoff run signoff/bgs_top.toml --out build/signoff/bgs_top -j 14 --record`` on
``f1d8e7e``, 16:46 to 18:20::

    PASS  crossings    9 of 9 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 491 s
    PASS  drc          3 of 3 items passed, 1970 s
    PASS  lvs          7 of 7 items passed, 2562 s
    PASS  slack        36 of 36 items passed, 2772 s
    PASS  clocks       16 of 16 items passed, 4317 s
    PASS  ir           2 of 2 items passed, 5381 s
    PASS  routing      5 of 5 items passed, 5638 s
    figures: bench_pixels_per_cycle=0.877 synth_cells=32945 ... power_mw=306.56 period_ns=0.943
      setup_slack_ns=0.004286 hold_slack_ns=0.008454 timed_endpoints=57961 exceptions=16
    SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup went from +7.8 to +4.3 ps and hold at FF from +1.1 to +8.5 ps. The mutant check
caught 96.7% and 90.0% with the survivors of run 025 (9, 92 and 99). IR drop 1.11%, clock
skew 130 ps, port skew 18.8 ps.

.. image:: img/026-top-final.png

The eco2 top's whole run
------------------------

``signoff run signoff/bgs_top_eco2.toml --out build/signoff/bgs_top_eco2 -j 10 --record``
on ``f1d8e7e``, 18:29 to 19:44::

    PASS  frozen       5 of 5 items passed, 473 s
    PASS  mutants      2 of 2 items passed, 600 s
    PASS  lvs          7 of 7 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  slack        36 of 36 items passed, 2031 s
    PASS  clocks       16 of 16 items passed, 3107 s
    PASS  ir           2 of 2 items passed, 4130 s
    PASS  routing      5 of 5 items passed, 4523 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_pixels_per_cycle=0.877 synth_cells=33027 ... power_mw=306.63 period_ns=0.943
      setup_slack_ns=0.003663 hold_slack_ns=0.008191 timed_endpoints=57993 exceptions=16
    SIGNOFF PASS bgs_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` counts 213 cells added, 45 resized and 7 moved (220 ECO cells against the goal).
The mutant check caught 96.7% and 85% with the new above-left frames: 12, 16 and 22 caught,
and 9, 92, 99 and 104 left, as in the check run alone on the same commit. Port skew 18.8 ps.

.. image:: img/026-eco2-top-final.png

What was not run
----------------

- No ``make signoff`` from a clean checkout ran on these commits. It takes about six hours
  and did not fit after the changes, so the design is not signed off.
- ``bgs_top_eco1``'s whole run on this base started at 19:47, after the eco2 top's, and had
  not ended when this record was written. Its DEF is the base top's, which passed its whole
  run here, and its own scripts passed.
- The lanes' whole runs are run 025's, on the same layouts byte for byte.
