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
database. The ECO scripts are in ``flow/eco/`` and find registers by name and everything else
by query, so they run unchanged on a rebuilt base. Clock trees, macro and partition
placement, pins, pin order and the outline stay as in the base, and sign-off's ``frozen``
check holds each revision to that. The details and figures are in ``eco/eco1/README.rst``,
``eco/eco2/README.rst``, ``runs/010-eco1.rst`` and ``runs/011-eco2.rst``.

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

=====================================  ==========================  ==========================
figure                                 eco1                        eco2
=====================================  ==========================  ==========================
cells added, lane                      1                           63 (4 flops)
cells added, top                       0                           155: 87 of the change, 68
                                                                   buffers of its repair on
                                                                   global routes (run 016)
cells moved                            0                           lane 0; top 9, each by one
                                                                   site, all resized by that
                                                                   repair
nets routed again, lane / top          3 / 0                       102 / 242 of the change
                                                                   and 25 of the base's, by
                                                                   the scripts; sign-off finds
                                                                   109 / 1,860 nets whose
                                                                   wires differ from the base
equivalence with the patched RTL       lane proved                 lane and top proved (top:
                                                                   run 016)
worst setup / hold of the top, flow    as the base                 +35.2 / +9.4 ps (base
                                                                   +42.5 / +9.5 ps, same
                                                                   session)
lane sign-off                          SIGNOFF PASS (runs 007,     SIGNOFF PASS (runs 008,
                                       014, 018; release run       015, 018; release run
                                       017)                        017)
top sign-off                           SIGNOFF PASS (runs 014,     SIGNOFF PASS (runs 016;
                                       018; release runs 019,      release runs 017, 023)
                                       021)
=====================================  ==========================  ==========================

The lane figures come from runs 007 and 008 on run 005's base lane, which run 012's base
keeps byte for byte (the revision lanes built on it in run 013 are byte for byte those of
runs 007 and 008). The eco2 top's ECO stage adds the write and read-back logic in the
register block, which stands in the channels between the lanes; where those channels cross,
global routing puts demand at 136% of what detailed routing can fill, and fourteen versions
of the stage left router violations there (``runs/013-revisions.rst``,
``runs/015-eco2-top.rst``). The stage is now two scripts with the routed change saved
between them (``runs/016-eco2-top.rst``). ``flow/eco/eco2_top.tcl`` makes the change, takes
the base's own decoded write data where it has it, repairs the change on its global routes
and routes it incrementally. ``flow/eco/eco2_top_close.tcl`` then routes again, first, the
base's nets that the change's route lengthened: those of the setup paths that fail, then
those over a slew limit, each in a round of its own. The change then routes clean and
leaves nothing to repair. The earlier figures of
both tops, on the base before run 005, are in ``runs/010-eco1.rst`` and ``runs/011-eco2.rst``.
