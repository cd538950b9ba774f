Zebulon-BGS ECOs
================

Two functional changes came after netlist freeze. Each is a script on the routed base
database and ships as its own revision, so either can be taken without the other:

==========  ==========================================================  ====================================
revision    content                                                     levels changed
==========  ==========================================================  ====================================
``base``    the frozen design                                           none
``eco1``    base plus ECO 1, background update on neighbor background   lane (the top keeps the base layout)
``eco2``    base plus ECO 2, luma bandwidth floor                       lane and top
==========  ==========================================================  ====================================

Each revision's RTL, reference-model, specification and test changes are one patch,
``eco/<revision>/patch.diff``, that make applies to a copy of the sources under
``build/<revision>/src``. The base sources stay as they are, so make still rebuilds the base
database. The ECO scripts are in ``flow/eco/`` and find registers by name and everything
else by query, so they run on a rebuilt base. The eco2 lane stage also repairs the setup
paths of its own change, because the slack that the base leaves on the scale table's inputs
depends on the base's placement. Clock trees, macro and partition placement, pins, pin order
and the outline stay as in the base, and sign-off's ``frozen`` check holds each revision to
that. The details are in ``eco/eco1/README.rst`` and ``eco/eco2/README.rst``, and the
figures of the present layouts in ``runs/024-mends.rst``.

ECO 1: background update on neighbor background
-----------------------------------------------

A pixel replaces its background sample at ``bg_ptr`` also when only its best neighbor finds
background, not only when its own model does. The flag of such a pixel stays 0, so the
result stream is unchanged and only the written models and line-buffer words differ.

The update stage keeps the classifier's two flags in a five-entry FIFO. The patch stores
``own || neighbor`` in the bit that the replacement reads, and the result flag, which reads
both bits, comes out as before. In the netlist that is one ``OR2x2`` between the two push
nets and the five D pins of that bit. ``flow/eco/eco1_lane.tcl`` finds the nets through the
FIFO's register names, places the gate at the mean of its drivers and loads with every other
cell locked, and routes the three touched nets again. The eco1 top is the base top's layout,
streamed again with the eco1 lane's GDS and timed with its views.

ECO 2: luma bandwidth floor
---------------------------

A 4-bit field BW_FLOOR in each lane's MODE register (MODE[27:24], reset 0) sets a floor on
the luma bandwidth, and the lane scores with ``max(bw_y, 16 * BW_FLOOR)``. With the field at
0 the revision behaves as the base. The field's path through the register block, the
handshake, the committed and per-lane copies and the lane pins exists in the base, where the
staged flops are held at 0. ``flow/eco/eco2_top.tcl`` adds their write and read-back logic,
and ``flow/eco/eco2_lane.tcl`` adds four flops that take ``cfg_bw_floor`` with the frame's
first pixel, on an existing ``clk`` leaf and in scan chain 0, and the clamp ahead of the
scale table.

Figures
-------

Flow figures from the layouts of runs 024 and 026, on the base top laid out from ``492b093``
(the lane's layout is the same since ``67900ea``); sign-off figures from the whole runs of
run 027's ``make signoff``:

=====================================  ==========================  ==========================
figure                                 eco1                        eco2
=====================================  ==========================  ==========================
cells added, lane                      1                           64 (4 flops; the repair
                                                                   resized 42 cells of the
                                                                   change's paths)
cells added, top                       0                           213
cells moved                            0                           lane 0, top 7
nets routed again, lane / top          3 / 0                       139 / 239, and 77 of the
                                                                   base's nets at the top
worst setup / hold, lane, flow         +16.5 / +7.7 ps (as the     +16.5 / +3.7 ps
                                       base)
worst setup / hold, top, flow          as the base (+2.5 /         +3.2 / +10.5 ps
                                       +10.5 ps)
lane sign-off                          SIGNOFF PASS (+23.6 /       SIGNOFF PASS (+23.6 /
                                       +6.9 ps)                    +3.2 ps)
top sign-off                           SIGNOFF PASS (+4.3 /        SIGNOFF PASS (+3.7 /
                                       +8.5 ps)                    +8.2 ps)
=====================================  ==========================  ==========================

The eco2 lane's clamp takes about 140 ps on the luma path into the scale table. On this base
that path had 102 ps in hand, so the stage puts the four floor flops at the clamp rather than
beside the BW_INIT_C flops, and then repairs setup on global routes with only the new cells
and the logic in front of the scale registers free to change. The eco2 top's ECO stage adds
the write and read-back logic in the register block, which stands in the channels between the
lanes. ``flow/eco/eco2_top.tcl`` makes the change, takes the base's own decoded write data
where it has it, repairs the change on its global routes and routes it incrementally.
``flow/eco/eco2_top_close.tcl`` then routes again, first, the base's nets that the change's
route lengthened: those of the setup paths that fail, then those over a slew limit, each in a
round of its own. On this base the change routed with no violation, after 11 of the base's
nets were routed again first. On the previous base the crossing of those channels left router violations in
fourteen versions of the stage (``runs/015-eco2-top.rst``, ``runs/016-eco2-top.rst``).
