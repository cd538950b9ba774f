ECO 2: luma bandwidth floor
===========================

Revision ``eco2`` is the base with a luma bandwidth floor. Each lane's MODE register gets the
field BW_FLOOR (MODE[27:24], reset value 0), and a lane scores every pixel of a frame with
the luma bandwidth ``max(bw_y, 16 * BW_FLOOR)`` instead of ``bw_y``. The model keeps its own
bandwidth. With BW_FLOOR at 0 the revision behaves as the base.

The change
----------

The field's path already runs through the base: the staged, committed and send copies in the
register block (hclk), the clk side of the handshake, each lane's frame copy and the lane
pins ``cfg_bw_floor[3:0]``. Only the staged flops were held at 0, because nothing wrote
them, and the lane left its pins unread. ``runs/011-eco2.rst`` traces that path in the base
netlists, flop for flop.

===========  ==============================================================================
level        change
===========  ==============================================================================
bgs_top      BW_FLOOR of each lane is written by a MODE write and read back in MODE[27:24].
             The 16 staged flops exist in the base, so no flop is added.
bgs_lane     ``cfg_bw_floor`` is taken into four flops with the frame's first pixel, as the
             other ``cfg_`` inputs are, and a clamp in front of the scale table raises the
             luma scale index to ``16 * BW_FLOOR``.
===========  ==============================================================================

The four new flops are the lane's, not the register block's, because a lane must ignore its
``cfg_`` inputs once it holds a frame's configuration (the lane bench changes them then).

Files
-----

=============================  ==============================================================
file                           contents
=============================  ==============================================================
``eco/eco2/patch.diff``        RTL, reference model, specification and bench changes, applied
                               by make to a copy in ``build/eco2/src``
``eco/eco2.mk``                the revision's make rules (``eco2-src``, ``eco2-lane-synth``,
                               ``eco2-top-synth``, ``eco2-lane``, ``eco2-top``,
                               ``eco2-equiv``, ``eco2-sim``, ``eco2-designs``)
``flow/eco/eco2_lane.tcl``     the lane's ECO stage on the routed base lane
``flow/eco/eco2_top.tcl``      the top's ECO stage on the routed base top, with the eco2 lane
``flow/eco/eco2_lib.tcl``      steps both stages share: copying a register's D logic,
                               moving a cone's inputs, chain and clock-leaf insertion,
                               legalizing with the other cells locked, reports
``eco/eco2/floor_path.py``     the trace of the floor's path in the base netlists
``eco/eco2/design_paths.py``   writes the sign-off design files of the patched copy
``signoff/*_eco2.toml``        sign-off of both levels of the revision
=============================  ==============================================================

Building
--------

``make eco2`` builds both levels to GDS and views from the routed base databases in
``build/bgs_lane`` and ``build/bgs_top``. ``ECO2_BASE_LANE`` and ``ECO2_BASE_TOP`` name a copy
of them instead, for a base that is being rebuilt. ``make eco2-equiv`` proves both final
netlists against the patched RTL, and ``make eco2-sim`` runs the reset check and the scan
shift on them. Both stages find the registers by name and everything else by query, so they
run on a rebuilt base.

The stages keep the base's clock trees, pins and outline. New cells are placed beside their
fan-in and legalized with every other cell locked, and only the nets whose pins changed are
routed again. The lane's four floor flops go to the clamp, whose path into the scale table is
the tight one, and the lane stage then repairs setup on global routes with only the new cells
and the logic in front of the scale registers free to change. The figures of the present
layouts are in ``runs/024-mends.rst`` (lane) and ``runs/026-link-relayout.rst`` (top).

Status
------

Both levels are routed with no router violation: the lane on the base lane of run 024 with
64 cells added and none moved, the top on the base top of run 026 with 213 added and 7
moved. Both final netlists are proved equal to the patched RTL (``make eco2-equiv``). In run
027's ``make signoff`` from a clean checkout of ``addf713`` the lane passed its whole sign-off
run (setup +23.6 ps, hold +3.2 ps) and the top its own (setup +3.7 ps, hold +8.2 ps at FF),
and the project's scripts passed on both levels, with the top's port registers within -14.9
and +9.3 ps of the mean at SS.

Surviving mutants of the top's mutant check
-------------------------------------------

The patched RTL gives the mutant check another draw than the base. In runs 017 and 023, on
the RTL before ``87ba375``, it caught 27 of 30 mutants (90%) and 17 of 20 control mutants
(85%), above the bars of 85% and 70%. Three survivors are the base top's (9, 92 and 99,
``tb/top/README.rst``). The other three are these:

- 12: bit 3 of a partial kernel sum in lane 3's score tree (``bgs_lane_tree.sv:86``)
  stuck at 0.
- 22: bit 49 of the write data of lane 2's fifth line-buffer bank (columns 1024 to 1279)
  stuck at 1.
- 104: the enable of lane 0's new ``bw_floor`` flops inverted, so they follow
  ``cfg_bw_floor`` except at a frame's first pixel. The top already holds each lane's
  configuration (``frame_cfg`` in ``bgs_top_frame.sv``) for a frame: it loads it only when
  a frame starts, which waits for the lane's write side to be idle after the lane's last
  model, and sends the first pixel at least a cycle later. Read that way, lane 0's pins
  never change while it has a frame open, so no test at the top's ports can catch the
  mutant; this is a reading of the RTL, not a proof. The lane bench, which changes
  ``cfg_`` inputs within a frame, tests the flops at the lane's ports.

The top bench's ``malformed`` run ends with two hand-set frames that fail on hand-made copies
of the RTL with mutants 12 and 22 (``tb/top/README.rst``), and its ``frames`` run ends with
the above-left frames for mutant 16, which holds bit 57 of lane 0's ``above_left_samples``
at 1 (``bgs_lane_window.sv:77``). The bench catches a wrong above-left sample only where a
pixel's score against its above-left word lies close to T_NB. The random scenes of this
revision give no such pixel, so these frames build one by hand, with BW_FLOOR at 0 and the
base's update rule (the patch's ``tb/top/README.rst`` describes them). In run 026 the mutant
check on the present patch (``signoff run signoff/bgs_top_eco2.toml --only bench,mutants``)
caught 29 of 30 mutants (96.7%) and 17 of 20 control mutants (85%), with 12 caught by
``reset_clk``, 16 by ``frames`` with seed 2 and 22 by ``malformed``. It left 9, 92, 99 and
104, which stay listed until a test catches them or a proof shows that no test can.
