002: both levels routed to GDS, and the lane signed off
=======================================================

The flow was extended from placement to GDS: scan chains stitched by location after
placement, clock trees with the SDC read again after the tree, hold repair at FF, global and
detailed routing, filler, and the GDS merge. Both levels route with no router violation. The
lane then passed a whole sign-off run (``SIGNOFF PASS``, recorded in ``runs/signoff.csv``).

.. image:: img/002-lane-final.png
.. image:: img/002-top-final.png

=========  ===========  ===========  ==========  ==================  =============
level      setup, SS    hold, FF     router      scan chains         clock, SS
=========  ===========  ===========  ==========  ==================  =============
bgs_lane   +23.5 ps     +6.5 ps      0 markers   4 x 1,587 to 1,588  238 to 264 ps
bgs_top    +27.4 ps     +7.7 ps      0 markers   22, the longest     577 to 649 ps
                                                 2,190
=========  ===========  ===========  ==========  ==================  =============

The lane figures are sign-off's. The top's are the flow's own timing on extracted wires; its
whole sign-off run is in run 003.

Cause and fix
-------------

The first lane sign-off run failed ``equiv``, ``rtl`` and ``gatesim`` on the final netlist::

    fail macros: 7 of 600 macro inputs differ from the synthesised netlist:
         u_linebuf.g_bank[6].u_sram.u_macro/clk, ...
    fail final/test=frames: BENCH FAIL: result beat 105: data ffeedf0a, expected 00000400

The SRAM clock pins are taken off the clock net before the tree is built and hung back on a
register leaf afterwards. The nearest register leaf was behind a clock gate for seven of the
eight line-buffer macros, so they were clocked only when the pipeline gate was open. Only
leaves that reach the SRAM's own clock through buffers are now taken, and each SRAM gets a
leaf buffer of its own, because hanging them directly on ungated leaves pushed 32 register
clock pins to 74.9 ps of slew. The same run also listed the lane's unread low chroma bits
(``pix_data[11:8]``, ``[19:16]``), which the specification leaves unused.

====================  =====================  =====================
lane sign-off         first run              after the fixes
====================  =====================  =====================
equiv, rtl            FAIL (7 macro clocks)  PASS
gatesim               FAIL (2 final runs)    PASS, 24 of 24
structure             FAIL (8 unread bits)   PASS
verdict               FAIL                   SIGNOFF PASS
====================  =====================  =====================

Lane figures from the passing run: 26,785 cells after synthesis, 31,035 placed, die
92.45 x 170.64 um, 52.8 mW at TT on the workload run, static drop 0.28% (limit 0.5%), 30 of
30 and 19 of 20 mutants caught, line and branch coverage 100%. The SRAM power and timing rest
on typical-only views and are estimates.

Misses and what was not checked
-------------------------------

Insertion delay is about 250 ps in the lane and 600 ps from ``clk`` to a top register at
SS, against the plan's 150 ps and 350 ps. The lane's 87 clock gates each need a level of
their own below the gate, and the upper lanes sit about 400 um from the ``clk`` pin. The
project's clock report finds 75 top port registers up to 36.5 ps from the mean arrival at SS,
beyond the 30 ps of the plan. The ASAP7 kit has no LVS deck, so sign-off's LVS traced metal
to cell pins without extracting devices.
