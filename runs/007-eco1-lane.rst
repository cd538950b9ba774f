007: the eco1 lane on run 005's base
====================================

The ECO 1 lane stage (``flow/eco/eco1_lane.tcl``) ran unchanged on the routed lane of run 005
(``make eco1 eco1-equiv`` at commit ``fc9b613``), and the eco1 lane then had its whole
sign-off run, ``signoff/bgs_lane_eco1.toml`` with ``--record``.

The stage found the same change as on the earlier base: one ``OR2x2`` ahead of the own bit of
the flags FIFO, nothing moved, three nets routed again, no router violation::

    eco1: own background on _10266_ to 5 registers, neighbor background on _10265_
    eco1: 1 cells added (eco1_background_or), 0 moved, 3 nets rerouted (_10265_ _10266_ eco1_any_background)
    final: worst setup slack 23.1 ps, total negative 0.0 ps; worst hold slack 7.8 ps, total negative 0.0 ps

The equivalence checker proved the routed netlist equal to the patched RTL (exit 0,
``EQUIVALENT``).

The first whole run passed 29 checks and failed ``record`` only, because ``signoff/pending``
still listed the revision's missing record, which the run had just written::

    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row bgs_lane_eco1:record: remove the row
    figures: ... setup_slack_ns=0.028227 hold_slack_ns=0.006768 ... eco_cells=1

The row was removed and the run repeated:

::

    figures: bench_cycles_per_pixel=3 synth_cells=26652 die_area_um2=15775 ... power_mw=52.749
      period_ns=0.943 setup_slack_ns=0.028227 hold_slack_ns=0.006768 ... eco_cells=1
    SIGNOFF PASS bgs_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The eco1 lane is signed off and recorded in ``runs/signoff.csv``. Its slack equals the base
lane's, since the worst paths lie elsewhere. The eco1 top was not run: it keeps the base top's
layout, which misses slew (run 005), and it has no timing views of its own yet.
