001: both levels placed on the designed floorplan
=================================================

This is the first run of the whole design through placement, on the RTL at commit
``b4674a5`` (``N_EVAL`` = 12), with ``make all`` at six threads. Both levels meet the
placement target of a WNS no worse than -47 ps (5% of the period) at SS, with scan flops,
clock gates, 5% OCV and the 30 ps setup uncertainty in, and ideal clocks.

.. image:: img/001-lane-place.png
.. image:: img/001-top-place.png

The lane is 93.31 x 169.29 um with the eight line-buffer macros in two columns and every
signal pin on its north edge. The top is the L outline, 419.47 x 426.06 um with the notch
from x = 251.86 um and y = 234.36 um, the four lanes in the tall arm, and the twelve buffer
macros in the short arm. The derivations are in ``flow/bgs_top/floorplan.tcl`` and
``flow/README.rst``.

Cause and fix
-------------

After ``repair_design`` alone the top missed by 648 ps. The worst paths were long wires of
250 to 530 um (lane model buses to the buffer groups, the synchronized reset and the
configuration load enable) buffered only for slew, at about 1.3 ps/um. The reset path
showed a second cause: synthesis had folded the reset synchronizer's test-mode bypass into an
OA222 further down, so the timer could not see ``test_mode`` = 0 block the pin's path::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_link.status_data[36]$_DFFE_PP_
         2    3.3   32.5   62.8  189.2 ^ _36728_/Y (OA222x2_ASAP7_75t_L)
                              1094.9   data arrival time
                              -226.0   slack (VIOLATED)

One setup repair on the placed wires, with ideal clocks, was added to the placement stage and
fixed the wires. The bypass was then moved in front of the synchronizer's second flop
(``rtl/common/bgs_reset_sync.sv``), so that it cannot merge with the logic behind.

=========  ===================  ====================  ===============
level      before setup repair  after setup repair    placed cells
=========  ===================  ====================  ===============
bgs_lane   +1.6 ps              +47.9 ps, TNS 0       29,770
bgs_top    -648.2 ps            +61.6 ps, TNS 0       76,199
=========  ===================  ====================  ===============

The worst lane paths after repair are logic: the evaluators' luma square into the
saturation flag (19 to 24 gates, about 730 ps of logic over 10 to 20 um) and the tree's
partial sum. The worst top paths are the write master's burst allowance and the read
master's limit (17 to 19 gates). No SLVT cell is used at either level.

Not checked in this run
-----------------------

Clock trees, hold, routing, scan chains and every sign-off check beyond the early constraint
check were not run. The lane's early check (``signoff run --early`` on ``place.def``) gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.
