013: the revisions on run 012's base
===================================

``make eco1 eco2`` ran on the routed base of run 012, in a build folder of its own at four
threads. The base there was rebuilt from the same commit, and its top's final DEF is byte
for byte run 012's.

Lanes
-----

Both revision lanes came out byte for byte as in runs 007 and 008 (their GDS compared equal),
since the base lane has not changed since run 005. Their sign-off of runs 007 and 008 stands:
eco1 lane one ``OR2x2`` and three nets, eco2 lane 63 cells with the four floor flops on an
existing ``clk`` leaf and in scan chain 0, both ``SIGNOFF PASS`` and recorded.

eco1 top
--------

The eco1 top is run 012's top layout with the eco1 lanes. Its LEF and its SS, TT and FF
timing models are now written, one corner a session, by the base's abstract step with the
eco1 lane's views of the same corner. It had a partial sign-off run (``--only
slack,electrical,frozen,goals,levels``)::

    PASS  frozen       4 of 4 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 1304 s
    FAIL  slack        36 of 37 items passed, 1305 s
            fail pending/*: nothing fails under the pending row bgs_top_eco1:slack: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        1 of 3 items passed, 0 s
            error bench_pixels_per_cycle: this run measured no figure bench_pixels_per_cycle; ...
    figures: period_ns=0.943 setup_slack_ns=0.033062 hold_slack_ns=0.009402 eco_cells=0

Every timing group passes (setup +33.1 ps, hold +9.4 ps, as the base top), frozen holds, and
the cell goal is met (0 cells). The two goals in error need the groups that a partial run
leaves out. The pending row of run 010's slack miss is removed. No whole run of the eco1 top
was made: run 012's whole run of the base top took 1 h 45 min, and there was no slot for a
second one in this session.

eco2 top
--------

The ECO stage adds 98 to 135 cells (write logic for the 16 staged floor flops, read-back of
MODE[27:24]) in the register block, which lies in the channels between the lanes, and the
read data registers and the floor bits' patterns stand where those channels cross. Global
routing of the base finds 8.6% of the die over what detailed routing can fill (up to 133%,
at 187 um, 220 um); with the change its tightest spot is that crossing, at 136%. The attempts to route the change there, each a change of the ECO script:

==============================================  ============================================
attempt                                         result
==============================================  ============================================
1. incremental route of the 167 touched nets    1,580 violations after one call; two more
   (98 cells), then up to two more calls, each   calls on the nets in them gave 1,693 and
   after unrouting the nets in the violations    2,463; all but about 150 in the crossing
                                                 (100 to 120 um, 200 to 220 um)
2. as 1., with all write logic beside the       1,155, 1,365 and 1,848 after the three calls,
   floor flops (135 cells)                       again in the crossing
3. as 1. (98 cells); where the incremental      132 violations after two calls on the new
   route does not close, every signal wire      global routes, all in the crossing
   routed again from new global routes
4. 3.'s fallback, with the address decode       the ECO's incremental route closed (no
   moved to the middle of the registers that     violation, so no full route); the repair on
   it reads, the floor bits' inverters and all   the routed database then found setup -90.9
   write logic beside the floor flops (135       ps, 205 slew and 5 capacitance violations,
   cells)                                        changed 134 cells and routed 211 nets again,
                                                 and its route left 17, 12 and 7 violations
                                                 after three calls (the third on the nets in
                                                 them), all in the crossing
==============================================  ============================================

The eco2 top is therefore not built on run 012's base, and its row stays in
``signoff/pending`` with attempt 4's figure. What limits it is the routing capacity where the
channels cross, which the change must reach since the registers that it reads and writes
stand there.
