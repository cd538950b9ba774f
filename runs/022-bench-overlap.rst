022: the top bench no longer preloads over an open frame
========================================================

``frames`` of the top bench failed with some seeds that the sign-off does not run
(``tb/top/README.rst``, "Overlapping preload"): ``small_cfg()`` could draw the next group's
base over the region of the frame still open, and ``preload()`` then rewrote the memory and
the expected image under it. The bench now draws the base again while the region overlaps
the lane's committed or staged group. The first draw is unchanged, so a seed whose draws
never overlapped keeps its stimulus. Only ``tb/top/bgs_top_tb.sv`` changes; both ECO
patches apply to it as before (eco1 without offset, eco2 with the same offsets as before).

The benches below were built with the sign-off's own build commands of the release runs
(runs 017, 019 and 021), with only the bench
sources replaced by the changed ones. "Before" is the binary that the release run built.

Seeds 1 to 300 of ``frames`` (``+seed=N``, four at a time)
----------------------------------------------------------

=======================================  ================================  ==============
bench                                    before                            after
=======================================  ================================  ==============
base, RTL (sign-off's ``bench`` build)   fail 44, 95, 243, 268             all 300 pass
base, mutant check's bench (no mutant)   fail 10, 70, 71                   all 300 pass
eco1, mutant check's bench (no mutant)   fail 10, 70, 71                   all 300 pass
eco2, RTL (sign-off's ``bench`` build)   fail 133, 284                     all 300 pass
=======================================  ================================  ==============

The eco2 row was added after the commit that adds this record; its "before" is run 017's
binary (commit ``236d9f5``, the same bench files as before the change).

The sign-off's bench commands, before and after
-----------------------------------------------

Every run command of the sign-off's ``bench`` check (12 per top: ``frames`` with seeds 1 and
2, ``malformed``, ``registers``, the four resets, ``rqueue``, ``stop`` with seeds 1 and 3,
``workload``) ran on the old and the new binary, and the outputs were compared without the
wall-time lines and the line number of ``$finish``:

========  ==========================================================================
top       result
========  ==========================================================================
base      all 12 identical
eco1      all 12 identical
eco2      11 identical; ``frames`` (seed 1) differs: the old draw overlapped, the new
          stimulus ends about 95 ns sooner (``SIGNOFF clock clk`` 47,600 cycles
          against 47,700); it passes
========  ==========================================================================

So the eco2 top's ``frames`` with seed 1 had run with an overlapping preload in every
sign-off so far, and passed.

Other runs on the changed bench
-------------------------------

- ``tb/top/check_faults.sh`` (each of 13 output faults must fail the bench, and the bench
  without a fault must pass): no fault passes, every fault caught, 2 min 50 s.
- The sign-off's ``bench``, ``coverage`` and ``mutants`` checks alone on the base top
  (``--only bench,coverage,mutants``, own ``--out``, ``-j 4``): PASS, 16 of 16, 3 of 3 and
  2 of 2, ``bench_pixels_per_cycle=0.784`` as in run 019; the same survivors, 9, 92 and 99.
  Every mutant has the same verdict as in run 019, except mutant 102, which is now
  ``hung`` in ``malformed`` instead of ``caught`` (both count as caught); the test that
  first caught mutants 6, 27, 28 and 101 differs with the order in which the runs ended.
- The same three checks alone on the eco1 and eco2 tops (patched copies of ``43a318b``):
  PASS each. eco1: ``bench_pixels_per_cycle=0.784``, survivors 9, 92 and 99 (as in run
  020). eco2: ``bench_pixels_per_cycle=0.782`` as recorded, and the same six survivors as
  its release run 017 (9, 12, 22, 92, 99 and 104); every other mutant is caught in both,
  some as ``hung`` in one run and ``caught`` in the other.
- The sign-off's ``gatesim`` and ``power`` checks alone on the base top (clean clone of
  ``43a318b`` with the layouts of run 018, ``--only gatesim,power``, ``-j 4``): PASS, 24 of
  24 gate-level runs, ``power_mw=306.74`` as in run 019.
- ``make eco1-sim`` (every sign-off bench run of the eco1 lane and top on the patched
  copy, in the simulator): all 26 runs pass, and ``neighbor`` still fails with the base
  update stage at lane and top, as required.

Not run here: the whole sign-off of the three tops on the changed bench (next runs).
