011: ECO 2, luma bandwidth floor (revision eco2)
================================================

ECO 2 adds the 4-bit luma bandwidth floor BW_FLOOR (MODE[27:24] of each lane's block), which
clamps a pixel's luma bandwidth to at least ``16 * BW_FLOOR`` ahead of the lane's scale table.
The revision starts from the routed base databases of both levels.

The base path, flop for flop
----------------------------

We traced the field's path in the base netlists (``build/bgs_top/final.v`` and
``build/bgs_lane/final.v`` of the routed base, snapshot taken before the ECO) with
``eco/eco2/floor_path.py``. Every lane's ``cfg_bw_floor[3:0]`` pins are driven, through one
buffer or inverter each, from the lane copy that the frame start latches. Each stage loads
the stage before it bit for bit (64 links found, 4 per bit of every lane). Bit ``k`` of lane
``n`` is bit ``96 n + k`` of the packed configuration group.

.. list-table::
   :header-rows: 1

   * - stage
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - clock
     - chain
   * - staged (software copy)
     - ``u_regs.staged[3]`` to ``[0]``
     - ``u_regs.staged[99]`` to ``[96]``
     - ``u_regs.staged[195]`` to ``[192]``
     - ``u_regs.staged[291]`` to ``[288]``
     - hclk
     - 21
   * - committed
     - ``u_regs.committed[3]`` to ``[0]``
     - ``u_regs.committed[99]`` to ``[96]``
     - ``u_regs.committed[195]`` to ``[192]``
     - ``u_regs.committed[291]`` to ``[288]``
     - hclk
     - 21
   * - send copy
     - ``u_regs.cfg_data[3]`` to ``[0]``
     - ``u_regs.cfg_data[99]`` to ``[96]``
     - ``u_regs.cfg_data[195]`` to ``[192]``
     - ``u_regs.cfg_data[291]`` to ``[288]``
     - hclk
     - 21
   * - clk side of the handshake
     - ``u_link.cfg[3]`` to ``[0]``
     - ``u_link.cfg[99]`` to ``[96]``
     - ``u_link.cfg[195]`` to ``[192]``
     - ``u_link.cfg[291]`` to ``[288]``
     - clk
     - 16, 17
   * - lane copy
     - ``g_lane[0].u_frame.frame_cfg[3]`` to ``[0]``
     - ``g_lane[1].u_frame.frame_cfg[3]`` to ``[0]``
     - ``g_lane[2].u_frame.frame_cfg[3]`` to ``[0]``
     - ``g_lane[3].u_frame.frame_cfg[3]`` to ``[0]``
     - clk
     - 16, 17

The staged flops are the tie-off. Their D input comes only from their own output and the
synchronized hclk reset (``u_hclk_reset.stage2_n``), so they hold the reset value 0 for
ever. The lane netlist has no load on ``cfg_bw_floor[3:0]``::

    u_lane0/cfg_bw_floor[3]: staged D from u_hclk_reset.stage2_n, u_regs.staged[3] through 17 gates
    u_lane3/cfg_bw_floor[1]: staged D from u_hclk_reset.stage2_n, u_regs.staged[289] through 5 gates
    64 stage-to-stage links found
    lane netlist: 0 loads on cfg_bw_floor[3:0]

All 16 software-visible flops of the field already exist in the base, on hclk leaves and on
the hclk chain 21, and synthesis of the patched RTL keeps the top at 12,470 registers. The
register block therefore needs no new flop, only the write decode into the staged flops and
the read-back mux. The four new flops of the ECO are the lane's own capture of
``cfg_bw_floor`` at the frame start, as the lane takes every other ``cfg_`` input, because a
lane must ignore its ``cfg_`` inputs once a frame has started (the lane bench changes them
then). Synthesis of the patched lane names them ``u_ctrl.bw_floor[3:0]`` and counts 6,354
registers against 6,350.

What was run
------------

Both levels were built with ``make eco2 eco2-sim THREADS=2`` on a snapshot of the routed base
taken at the start (lane 20:10, top 20:22, the pair that run 003's flow gave), through
``ECO2_BASE_LANE`` and ``ECO2_BASE_TOP``, because the base was being rebuilt at the time. The
lane stage took 8 s and the top stage 3 min 40 s, detailed routing included.

Lane: the BW_FLOOR flops copy the D logic of the BW_INIT_C flops (port buffer, hold buffer,
the AO32 enable mux) with ``cfg_bw_floor`` in place of ``cfg_bw_init_c``, and join the leaf
``clknet_leaf_26_clk`` of those flops and chain 0 behind ``u_update.mdl_wr_data[201]``. The
clamp is 25 LVT cells on the QN outputs of ``own_model[199:192]``. Of the 101 gates of the
scale table that read those flops, 24 also feed the bandwidth update and were copied for the
table, and 130 pins were moved onto the clamp. A first clamp with a ripple of majority
gates missed setup on ``bw_floor`` to ``scale_y`` by 49.3 ps (the scale registers sit behind
the pipeline clock gate, 54 ps early), so the borrow is now formed in two levels.

Top: each staged floor flop takes a copy of the D logic of the BW_INIT_Y flop of the same
lane and bit, reading ``hwdata_q[24 + k]`` for ``hwdata_q[8 + k]``. The read data registers
``ahb_hrdata[27:24]`` get an OR of the addressed lane's floor bit, qualified by the read
phase and the MODE address, which read zero in the base. The old hold logic of the staged
flops stays, because the commit logic reads it too.

===========================  ===============  ===============
                             bgs_lane         bgs_top
===========================  ===============  ===============
cells (fillers left out)     32,996           84,924
cells added                  67 (4 flops)     98 (no flop)
cells moved or removed       0                0
nets rerouted                109              168
router violations            0                0
sign-off goal (1% of synth)  267              329
===========================  ===============  ===============

Slack of the touched paths, from the stages' reports (``eco2_lane.before.rpt`` and
``.after.rpt``, ``eco2_top.before.rpt`` and ``.after.rpt`` in ``build/eco2``). Setup is at
SS and hold at FF, both on extracted wires. The base figures are read from the base database
with its SPEF, the eco2 figures after extraction of the ECO layout.

==================================================  =============  =============
path                                                base (ps)      eco2 (ps)
==================================================  =============  =============
lane: ``own_model[199:192]`` to ``scale_y``, setup  +246.9         +94.1
lane: same, hold                                    +44.7          +61.3
lane: ``own_model[199:192]`` to any, hold           +19.9          +22.1
lane: ``cfg_bw_init_c`` to its flops, setup / hold  +143.5 / +21.9 +146.0 / +20.3
lane: ``cfg_bw_floor`` to its flops, setup / hold   n/a            +109.3 / +31.2
lane: ``bw_floor`` to ``scale_y``, setup / hold     n/a            +63.3 / +94.5
lane: whole lane, setup / hold                      +21.7 / +7.3   +21.7 / +7.3
top: writes into the staged floor flops, setup      +1132.2        +501.8
top: same, hold                                     +41.9          +64.8
top: from the staged floor flops, setup / hold      +1874.9 / +16.3 +1600.3 / +47.4
top: ``ahb_hrdata`` read data, setup / hold         +1464.6 / +51.8 +1259.8 / +72.7
top: from ``hwdata_q[27:24]``, setup / hold         +1895.0 / +23.8 +1345.6 / +30.3
top: frame copies to the lane pins, setup / hold    untimed        +225.5 / +86.2
top: whole top, setup / hold                        +15.1 / +2.1   +14.1 / +3.1
==================================================  =============  =============

The top's base figures were read with the eco2 lane's timing views loaded, as the stage
loads them once. The whole top moved by 1 ps on paths the ECO does not touch
(``g_lane[3].u_rd.limit``), which the new extraction with via resistances explains; we did
not trace it further. The clock trees kept their figures: the lane's clk sinks span 238.3 to
267.4 ps at SS with 6,362 sinks (four more than the base), the top's 609.1 to 692.7 ps.

Equivalence and gate-level checks
---------------------------------

``make eco2-equiv`` proves both final netlists equal to the patched RTL, with hints from a
synthesis of that RTL that is byte-identical to ``eco2-lane-synth`` and ``eco2-top-synth``.
Both proofs end equivalent, the lane in 26 s and the top in 12 s. The claim is the one of the
base lane proof (functional mode with ``scan_en`` at 0, registers free, every power-up of the
netlist acting as one of the RTL). The top is proved whole, with the four lanes as black
boxes compared at their pins and both clocks listed, so glitches on clocks and resets are not
looked for there (the script and its settings are described in ``tools/README.rst``). Both
proofs were seen to fail on a bad input: each eco2 netlist against the unpatched RTL is
found different, at ``ahb_hrdata[26]`` for the top and ``mdl_wr_data[10]`` for the lane.

``make eco2-sim`` passes. The reset check runs the patched RTL, the synthesized and the final
netlists of both levels (``RESET-CHECK PASS`` in all six runs), and the scan shift goes
through every chain of the final netlists with the new chain tables::

    bgs_lane  PASS: SCAN-CHECK PASS bgs_lane: 4 chains shifted, longest 1592 flops
    bgs_top   PASS: SCAN-CHECK PASS bgs_top: 22 chains shifted, longest 2190 flops

The eco2 lane netlist with the base lane's chain table fails the shift, as it must
(``SCAN-CHECK FAIL bgs_lane: 1 of 4 chains wrong``).

Benches
-------

All 12 lane runs and 12 top runs of the design files pass in the simulator on the patched
copy. The floor test runs at the end of the top's ``registers`` run, because sign-off takes at
most 12 runs of a bench (a first version with a ``floor`` run of its own failed ``design``
with ``bench/runs: 13 runs (at most 12)``). On the base RTL with the patched benches both
fail as they must::

    floor:     BENCH FAIL: 2028 errors (4 MODE read-backs, 1881 model writes, 143 result beats)
    registers: BENCH FAIL: 1902 errors (8 MODE read-backs, 1734 model writes, 155 result beats)

The lane runs ``frames`` and ``random`` also fail on the base RTL, because their frames now
carry random floors that the model applies.

Sign-off, ``--only`` runs
-------------------------

Runs of ``signoff/bgs_lane_eco2.toml`` and ``signoff/bgs_top_eco2.toml`` with ``-D base`` set
to the snapshot, each with its own ``--out`` under the scratch folder. No whole run was made,
and ``drc``, ``lvs``, ``coverage``, ``mutants``, ``gatesim``, ``rtl``, ``grid``, ``power``,
``ir``, ``rebuilt``, ``levels``, ``faults`` and ``record`` were not run at either level.

Lane::

    PASS  lock, size, design, structure (9 unread inputs listed), macros, placement
    PASS  frozen       6 of 6 items passed  (clock_tree: frozen.except allows 4 changes)
    PASS  crossings, routing, equiv (6 of 6), bench (15 of 15), exceptions, constrained, sdc
    PASS  parasitics, electrical (13 of 13), slack (36 of 36), corners, clocks (10 of 10)
    PASS  goals        3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    figures: bench_cycles_per_pixel=3 setup_slack_ns=0.025335 hold_slack_ns=0.006466 eco_cells=67

Top::

    PASS  lock, size, structure (6 unread inputs listed), macros (15 of 15), placement
    PASS  design (14 of 14), bench (16 of 16), equiv (6 of 6), crossings (8 of 8)
    PASS  frozen       5 of 5 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_pixels_per_cycle=0.782 eco_cells=98

A third top run (``parasitics``, ``electrical``, ``slack``, ``corners``, with ``sdc``,
``constrained``, ``exceptions``, ``clocks`` and ``routing`` still at work when it was
stopped) failed two checks::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   1 of 13 items passed
          fail slew/func/SS: 259 pins over; worst eco2_floor_2_1__46754_/B2 1.138 ns (at most 0.32)
          fail capacitance/func/SS: 2 pins over; worst _46748_/Y 60.39 fF (at most 46.08),
               eco2_floor_0_0_rebuffer24507/Y 100 fF (at most 92.16)
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.00226 ns (at least 0), u_lane3/sts_frames[14] to
               u_link.lane_frames_q[62]$_DFF_P_/D; 3 of 28529 endpoints miss, by 0.00363 ns in all
    PASS  corners      11 of 11 items passed

Setup passed at every corner. The hold miss is on a path the ECO does not touch (a lane's
status pin into the link's capture flops), and the base top has the same kind of miss open
(4.3 ps on 3 endpoints in run 003); we did not time the snapshot base with sign-off to
compare, so it is listed here as not shown to be the base's.

The slew and capacitance misses are the ECO's own. Placement had left the 16 staged floor
flops, which held a constant in the base, up to 200 um from the rest of the register block,
beside the lanes (``staged[0]`` at 204.6, 106.4 um, against the BW_INIT_Y pattern flops near
100, 200 um). The stage puts each flop's copied write logic beside the flop, so the shared
write enable (a BUFx2 with ten loads) and the copied data gates now drive wires of up to
200 um to the far lanes' flops. Three fixes were tried on the snapshot in the scratch folder
and none is in the committed script:

- a chain of BUFx4f every 60 um on the straight line: one buffer came to lie against
  ``u_lane2`` and the router left a short on M6 at the lane's edge (x = 202.2 um);
- the copied logic beside the pattern flops and one BUFx12f driving each far D wire: 1 to 3
  shorts on M6 at the edges of ``u_lane0`` and ``u_lane2``, which three rounds of rerouting
  the named nets did not clear;
- the copied logic beside the flops and a BUFx12f at the driver of every far input: the
  router took 1,416 s and left 4 violations, and the run was stopped.

The fix still to make is to move the 16 staged floor flops (and so their committed and
send copies' wires) next to the register block, or to keep the new wires off the lanes'
edges by routing them on M7 through a waypoint in the channels. Until then the eco2 top
fails ``electrical`` on these wires.

Sign-off's own timing of the lane gives +25.3 ps of setup and +6.5 ps of hold, against the
flow's +21.7 and +7.3 ps. ``goals`` ended ``ERROR`` in the first runs of both levels because
those runs measured only some of the goals' figures, and the top's first ``design`` failed on
the 13th bench run (see Benches). Both passed when run again with the checks that give their
figures.

Not done
--------

- The eco2 top fails sign-off's ``electrical`` check on the ECO's long write wires (above),
  so revision eco2 is not ready for its whole sign-off run at the top. The lane passed every
  group that was run.
- No whole sign-off run was made at either level. The top's ``sdc``, ``constrained``,
  ``exceptions``, ``clocks`` and ``routing`` were not finished, and ``rtl``, ``gatesim``,
  ``coverage``, ``mutants``, ``grid``, ``power``, ``ir``, ``drc`` and ``lvs`` were not run at
  either level.
- The stages ran on the snapshot of the base. They find everything by name and query, but
  they were not yet run on the rebuilt base (lane rebuilt at 22:54 with the new repair stage;
  the top was still being rebuilt).
- The project's clock report and flat timing (``report-clocks``, ``report-flat``) were not run
  on the eco2 layouts, and ``runs/README.rst`` has no row for this run yet.
- ``build/bgs_top/synth.v`` of the snapshot differs from a synthesis of the current top RTL
  (found while setting up the bad-input equivalence run); the eco2 proofs use their own
  synthesis, so they are not affected, but the cause was not looked into.
