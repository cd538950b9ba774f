ECO 1: background update on neighbor background
================================================

In the base, a pixel replaces the background sample at ``bg_ptr`` only when its own model
finds background (``own >= T_OWN``). With ECO 1 it does so also when its best neighbor finds
background (``best >= T_NB``). The flag of such a pixel stays 0, so the result stream does
not change. Only the written models and the line-buffer words do.

Revision ``eco1`` is the base with this change. Its RTL, reference model, specification
and bench changes are one patch, ``patch.diff``, which make applies to a copy of the
sources under ``build/eco1/src``. The layout change is a script on the routed base lane,
``flow/eco/eco1_lane.tcl``. The top keeps the base layout and takes the eco1 lane.

RTL change
----------

The update stage keeps the classifier's two flags in a five-entry FIFO (``u_flags``), bit 1
for own background and bit 0 for neighbor background. The base decides the replacement
from bit 1 and the result flag from both bits (neither set). The patch stores
``own || neighbor`` in bit 1. The replacement then follows the new rule, and the result
flag, ``!(own || neighbor) && !neighbor``, equals the base's ``!own && !neighbor``.

The patch was chosen so that the netlist change is one gate. Both flags come from
registers of the tree stage (``u_tree.own_background`` and ``u_tree.neighbor_background``),
and the FIFO entries are clock-gated flops whose D pins sit on the push data, one net for
each bit. The new OR gate takes the two push nets and drives the D pins of bit 1. The
customer estimate was about 30 gates. An OR after the FIFO would have needed the
replacement cone of the model and line-buffer registers to be rebuilt instead.

Layout change
-------------

The script opens ``build/bgs_lane/final.odb`` with its SPEF and finds everything by
register name, so it reruns unchanged on a rebuilt base:

#. the D nets of ``u_update.u_flags.g_entry[*].data[1]`` and ``data[0]`` (one net each, or
   the script stops)
#. setup at SS and hold at FF of the touched paths, into a report
#. fillers removed, one ``OR2x2`` added and the five D pins moved onto its output
#. the gate placed at the mean of its two drivers and five loads, and legalized with every
   other cell locked
#. incremental global routing, the wires of the three touched nets destroyed, detailed
   routing, antenna check, fillers, supply check
#. ``final.odb``, ``final.def``, ``final.v``, ``final.sdc``, extraction with the platform's
   via resistances to ``final.spef``, the flow's reports, and the touched paths again

It also lists the cells added and moved and the nets whose wires changed
(``eco1_lane.changes``). No flop is added, so the clock trees and scan chains are the
base's and ``scan_chains.tsv`` is copied.

==========================  =================================================================
make target                 result
==========================  =================================================================
``eco1-src``                patched copy ``build/eco1/src`` and the design descriptions
                            ``build/eco1/bgs_lane.json`` and ``bgs_top.json`` for sign-off
``eco1-sim``                every sign-off run of both benches and the ``neighbor`` run on
                            the patched copy, and the ``neighbor`` run with the base update
                            stage, which must fail
``eco1-lane-synth``         ``build/eco1/bgs_lane/synth.v`` from the patched RTL
``eco1-lane``               the ECO stage, GDS, picture, scan table, LEF and the SS, TT and
                            FF timing models under ``build/eco1/bgs_lane``
``eco1-top``                the top's GDS streamed again with the eco1 lane, and the base
                            top's DEF, netlist, SPEF, SDC, synthesis and scan table
``eco1-equiv``              the routed eco1 lane netlist against the patched RTL
``eco1``                    ``eco1-lane`` and ``eco1-top``
==========================  =================================================================

``ECO1_BASE_LANE`` and ``ECO1_BASE_TOP`` name the base layouts (``build/bgs_lane`` and
``build/bgs_top`` by default). The figures of the present layouts are in ``runs/024-mends.rst``.

Sign-off
--------

``signoff/bgs_lane_eco1.toml`` and ``signoff/bgs_top_eco1.toml`` include the base limits and
read the design and benches from the patched copy. The lane's ``[frozen]`` table holds the
clock tree, ports, pins, pin order and outline against the base DEF, and a goal holds added
plus moved cells to 266 (1% of the lane's cells after synthesis). The top's DEF is the
base's byte for byte, which sign-off refuses as its own start, so the top is held against
the base's final netlist (ports, netlist, clock tree and logic), with at most 329 cells
added, removed or resized. ``-D base=FOLDER`` names a copy of the base.

The new rule changes the line-buffer words that later rows read, so random scenes that
caught a wrong above-left sample on the base no longer did on eco1 (mutant 16 of the top's
mutant check survived in runs 018 and 019). The patch therefore adds above-left frames to
the top bench's ``frames`` and ``neighbor`` runs, in which a pixel is background through
its above-left neighbor alone. The patched copy's ``tb/top/README.rst`` gives the case.
The eco1 top's release run with them (run 021, ``43a318b``) passed and caught mutant 16.
In run 027 (``addf713``) the eco1 top's whole run on the present base passed, and its mutant
check caught 29 of 30 mutants and 18 of 20 control mutants, 16 among them, and left 9, 92
and 99, as the base top's.
