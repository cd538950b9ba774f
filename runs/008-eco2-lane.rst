008: the eco2 lane on run 005's base
====================================

The ECO 2 lane stage (``flow/eco/eco2_lane.tcl``) ran unchanged on the routed lane of run 005
(``make eco2`` at commit ``fc9b613``; the top stage of that call was stopped before it
finished, so the eco2 top was not rebuilt on this base). The stage added the four
``BW_FLOOR`` capture flops on an existing ``clk`` leaf and in scan chain 0, and the clamp
ahead of the scale table::

    eco: 63 cells added, 0 moved, of 32674; 102 nets rerouted
    eco: eco2 floor_to_scale setup: slack 66.8 ps, u_ctrl.bw_floor[2]$_DFFE_PP_/QN to u_operands.scale_y[0]$_DFFE_PP_/D
    eco: eco2 floor_capture hold: slack 23.8 ps, cfg_bw_floor[1] to u_ctrl.bw_floor[1]$_DFFE_PP_/D
    eco: eco2 whole_lane setup: slack 23.1 ps ... hold: slack 7.8 ps

``make eco2-lane-equiv`` proved the routed netlist equal to the patched RTL (exit 0,
``EQUIVALENT``). The lane then had its whole sign-off run,
``signoff/bgs_lane_eco2.toml`` with ``--record``:

::

    figures: bench_cycles_per_pixel=3 synth_cells=27330 die_area_um2=15775 ... power_mw=52.757
      period_ns=0.943 setup_slack_ns=0.028227 hold_slack_ns=0.006783 ... eco_cells=63
    SIGNOFF PASS bgs_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The eco2 lane is signed off and recorded in ``runs/signoff.csv``. The eco2 top was not run on
this base. On the earlier base it missed slew at 259 pins (run 011), and that row stays in
``signoff/pending``.
