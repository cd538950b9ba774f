006: two more attempts at the top's slew
========================================

Run 005 left 53 repeater inputs of long top nets over the 0.32 ns slew limit at SS. The
routed wires carry about four times the capacitance that the placement and global-route
estimates give (a scan-enable net of 78.5 um read 70.2 fF extracted), so nets sized on the
estimates come out slow once routed. Two attempts followed, each a build of the top from
run 005's flow with one change. Neither was kept, and the flow stays at commit ``5b51bb4``'s,
whose layout is run 005's.

Repair of the violating nets on the routed database
---------------------------------------------------

The repair stage took in, besides the trees of the ports under case analysis, the nets of
every pin over a slew or capacitance limit, and held the rest. It added or changed 1,330
cells and routed 1,867 nets again. Repeaters placed by that repair landed away from their
nets in the crowded strips, and their new wires were slower still::

    repair_before: 224 pins over their slew limit in all
    routed: 1330 cells added or changed, 1867 nets routed again
    final: 23 pins over their slew limit in all
    final: worst setup slack -111.9 ps, total negative -124.2 ps; worst hold slack 8.1 ps

Slew margin at global route
---------------------------

``repair_design`` with 40% of slew and capacitance in hand ran on the global routes, ahead
of the setup and hold repair there, so that the routed wires would find the nets sized for
them. It resized 14,230 cells and inserted 20,757 buffers, and the repair after it did not
recover the timing. The build was stopped at global route::

    [INFO RSZ-0038] Inserted 20757 buffers in 17658 nets.
    groute: worst setup slack -4.7 ps, total negative -4.7 ps; worst hold slack -16.1 ps

==============================  ============  ===================  ==================
figure                          run 005       routed repair        global-route margin
==============================  ============  ===================  ==================
pins over the slew limit, SS    53            23 (flow's count)    not reached
setup at SS                     +20.8 ps      -111.9 ps (flow)     -4.7 ps at global
                                                                   route
cells added or changed          n/a           1,330                34,987
==============================  ============  ===================  ==================

What limits it
--------------

The estimates that the placer and the global router size the nets with stay four times
lighter than the extracted wires. A fix needs that correlation at its source, for example
wire capacitance set from the extraction of a routed build, and a whole rebuild and sign-off
of the top, which did not fit in this run. The miss stays in ``signoff/pending`` with run
005's figure.

Correction (run 012)
--------------------

The cause given above is wrong for these nets. On run 005's layout the 53 nets over the
limit carry 0.7 to 1.3 times the capacitance that the global-route estimate gives them
(``rebuffer5056/A``: 66.5 fF estimated, 61.6 fF in sign-off's SPEF). They are repeater nets
routed round the lanes and buffer macros, up to three times their span (402.9 um of wire for
a 124 um span), which the global routes already show, and the flow ran no repair of slew on
the global routes. Run 012 adds that repair. Its first build, at a 10% margin, inserted
29,234 buffers and named 18,637 nets into and over the lanes that it buffered against
switching neighbours, which no limit asks for; the second attempt above was not logged in
that detail, but its 20,757 buffers point to the same cause. With that buffering off, the
repair inserted 253 buffers.
