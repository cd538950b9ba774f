020: a better top-bench test for the eco1 top's mutant 16
=========================================================

The mutant check of the eco1 top passed in runs 018 and 019 with a survivor that the
base's check catches: mutant 16, which holds bit 57 of lane 0's ``above_left_samples`` at 1
(the luma of the fourth above-left slot moves up by 2 wherever its bit 1 is 0). On the base,
``reset_fabric`` caught it at one pixel of lane 0's first 32 x 4 frame, whose above-left
word scored 544 against a T_NB of 548, and 563 with the mutant. With ECO 1 the pixel above
and left of it is background through a neighbor, so it replaces a background sample and
its line-buffer word changes. The same pixel then scores 438, and 457 with the mutant, so
no flag changes. We traced this with a copy of the reference model that prints every
above-left score of lane 0, run against the sign-off's own netlist benches of both
revisions. The random scenes use the above-left neighbor in every scored frame of two rows
or more, but only such a near miss at T_NB shows a small error in one slot.

Commit ``b2aeacb`` adds above-left frames to the eco1 patch's top bench, at the end of
``frames`` and ``neighbor``: a 16 x 2 frame on every lane with T_OWN 4095 and T_NB 128, in
which pixels 1, 4, 7, 10 and 13 of row 1 are background through the above-left neighbor
alone, each through a different slot of its line-buffer word. The bench checks with the
reference's score functions that the case holds (255 above-left, 0 elsewhere, 44 with the
slot's luma 2 away) before the frame runs. The base bench is unchanged.

=====================================================  ==========================================
run                                                    result
=====================================================  ==========================================
``make eco1-sim`` (every sign-off run of both benches  every run PASS; ``neighbor`` with the base
on the patched copy, simulator)                        update stage fails at lane and top, as
                                                       required
the sign-off's mutant check alone on the eco1 top,     PASS, 96.7% of all and 90.0% of control
9 min (command below)                                  mutants caught (93.3% and 90.0% in run
                                                       019); mutant 16 caught by ``frames``;
                                                       survivors 9, 92 and 99, as on the base
=====================================================  ==========================================

The mutant check ran alone, in the working copy with the new patch::

    signoff run signoff/bgs_top_eco1.toml --only mutants --out build/signoff-only/eco1-top-mutants -j 4

and gave this line for mutant 16::

    16,all,caught,test=frames,"...rtl/lane/bgs_lane_window.sv:77: u_lane0.u_window.above_left_samples[57] stuck at 1 (Yosys's $dff, pin Q, bit 57 of 64)"

Before the patch was changed, the new frames were also run on the eco1 netlist bench
built like the sign-off's, with the mutant selected: ``frames`` with seeds 1 to 4 and
``neighbor`` with seeds 2 and 3 failed at lane 0 (``got 0000df6d, expected 0000db6d``,
pixel 10 of row 1 flagged), and passed without it.

The layout is not touched (the eco1 top is the base top's layout, picture in run 019).

Not done
--------

- The eco1 top's whole run and release run have not been run again on ``b2aeacb``. Release
  1.0 is the state of ``31353bd`` (runs 017 and 019), in which the eco1 top's check passed
  with mutant 16 surviving.
- The new frames test each slot bit in one stuck-at direction only, and a luma that is off
  by 1 still scores 175, above T_NB, so the lowest luma bit of a slot is not covered.
- Probing other seeds showed that ``frames +seed=10`` fails on the netlist benches of the
  base and eco1 (a whole written model of lane 2 differs) and passes on the RTL. The
  sign-off runs seeds 1 and 2 only. The cause is a bench defect (a preload whose region
  can overlap the open frame), described with its fix in ``tb/top/README.rst``. The fix
  changes every seed's stimulus and is not in the bench yet.
