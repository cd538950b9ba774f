010: ECO 1, background update on neighbor background (revision eco1)
=====================================================================

ECO 1 lets a pixel replace its background sample at ``bg_ptr`` also when only its best
neighbor finds background. The revision starts from the routed base databases of the lane
(``final.odb`` and ``final.spef`` of 22:54 UTC) and the top (``final.def`` of 23:03 UTC),
copied aside while the base was being rebuilt and named with ``ECO1_BASE_LANE`` and
``ECO1_BASE_TOP``. The same script also ran once on the base of the previous build and gave
the same change (one cell, nothing moved, the same three nets).

Change
------

The update stage keeps the two classifier flags in the five entries of its flags FIFO. We
store ``own || neighbor`` in place of ``own`` in bit 1, which the replacement reads. The
result flag reads both bits (neither set) and comes out the same. In the base netlist the
D pins of bit 1 of all five entries sit on one net, the inverted output of
``u_tree.own_background`` behind a buffer, and those of bit 0 on the matching net of
``u_tree.neighbor_background``. The script finds both nets through the FIFO's register
names and puts one ``OR2x2`` between them and the five D pins of bit 1.

====================================  =============================================
what                                  count
====================================  =============================================
cells added                           1 (``eco1_background_or``, ``OR2x2_ASAP7_75t_R``
                                      at 40.82, 128.52 um)
cells moved, removed or resized       0 (every other cell locked while legalizing)
fillers                               3 fewer (145,651 to 145,648), placed again
nets rerouted                         3: the two push nets and the gate's output
router violations, antenna            0, 0
flops, clock tree, scan chains        unchanged
====================================  =============================================

Sign-off's ``frozen`` check counts the same: ``cells_added=1 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=3``.

Touched paths
-------------

Setup at SS and hold at FF, from the routed lane and its extracted SPEF, before the edit
and after extraction of the ECO layout (``build/eco1/bgs_lane/eco1_lane.before.rpt`` and
``after.rpt``). "own" and "neighbor" are the paths from the two tree flags into bits 1 and 0
of the FIFO, "out" all paths from the FIFO's ten flops into the update stage's output
registers, and "bg_ptr" those into ``mdl_wr_data[210:208]``. Scan shift paths into SI are
left out.

==========  =========  =======  ===============  ===============  ============================
paths       check      corner   before (ps)      after (ps)       worst endpoint
==========  =========  =======  ===============  ===============  ============================
own         setup      SS       +603.5           +537.6           ``g_entry[2].data[1]``
own         hold       FF       +74.8            +92.5            ``g_entry[3].data[1]``
neighbor    setup      SS       +589.7           +595.1           ``g_entry[2].data[0]``
neighbor    hold       FF       +78.1            +75.8            ``g_entry[3].data[0]``
out         setup      SS       +263.2           +263.2           ``line_write_data[60]``
out         hold       FF       +42.5            +42.5            ``result_flag``
bg_ptr      setup      SS       +448.5           +448.5           ``mdl_wr_data[210]``
bg_ptr      hold       FF       +54.4            +54.4            ``mdl_wr_data[208]``
whole lane  setup      SS       +30.2            +30.2            flow's final report
whole lane  hold       FF       +6.3             +6.3             flow's final report
==========  =========  =======  ===============  ===============  ============================

The gate costs the own path 66 ps of its 600 ps of setup margin, so it was placed at the
mean of its drivers and loads and nothing else was moved. The paths out of the FIFO do not
change, since the FIFO's outputs and their wiring are untouched.

::

    before own      max slow worst  603.5 ps over   5 endpoints, at u_update.u_flags.g_entry[2].data[1]$_DFF_P_/D
    after own      max slow worst  537.6 ps over   5 endpoints, at u_update.u_flags.g_entry[2].data[1]$_DFF_P_/D
    eco1: 1 cells added (eco1_background_or), 0 moved, 3 nets rerouted (_10698_ _10699_ eco1_any_background)
    route: no violations left
    final: worst setup slack 30.2 ps, total negative 0.0 ps; worst hold slack 6.3 ps, total negative 0.0 ps

Benches
-------

``make eco1-sim`` ran every sign-off run of both benches and the new ``neighbor`` run on
the patched copy in the four-state simulator, and the ``neighbor`` run again with the base
update stage in place of the patched one. All 26 runs pass on the patched RTL (lane
``FIGURE cycles_per_pixel 3.000``, top ``FIGURE pixels_per_cycle 0.780``), and the directed
case fails on the base RTL at both levels::

    PASS lane +test=neighbor +seed=1
    PASS top +test=neighbor +seed=1
    PASS lane neighbor fails with the base update stage: [52] BENCH FAIL: model 0 written as
    PASS top neighbor fails with the base update stage: BENCH FAIL axi t=764168: lane 3 model at 0x0400c00e00 (model 16 of the lane's writes)

With the base RTL the top's own check of the written models also fails, apart from the
model comparison::

    BENCH FAIL t=1026600: lane 0 model 0 bg_ptr after neighbor background: got 0x0, expected 0x1
    BENCH FAIL t=1026600: lane 0 model 0 background sample 0: got 0xb45a, expected 0x345a

Other runs fail on the base RTL too, because random scenes hold neighbor-only background
pixels: the top's ``frames`` run gave 14,774 errors.

Equivalence
-----------

``make eco1-equiv`` proved the routed eco1 lane netlist (``build/eco1/bgs_lane/final.v``,
scan chains stitched, ``scan_en`` held at 0) equal to the patched RTL in 14 s, with exit 0
and the checker's certificate accepted. The claim is the base lane's: registers free rather
than paired by name, and every power-up of the netlist behaving as some power-up of the RTL
from the first clock. The hints came from a second synthesis of the patched RTL, which was
byte for byte the netlist of ``eco1-lane-synth``. The checker's own log lines are kept in
``build/eco1/equiv/bgs_lane/run.log``.

As a bad input, the routed base lane netlist against the patched RTL, with the same hints,
was found not equivalent (exit 1) after 63 s, with the first difference at the output
``mdl_wr_data[208]`` (bit 0 of ``bg_ptr``).

Sign-off
--------

Both configurations pass ``signoff validate``. Every run below used ``-j 2`` and its own
``--out`` folder, with ``-D base=`` naming the copied base.

The lane ran ``--only design,bench,logic,timing,layout,goals`` (17 minutes) and then
``--only coverage,mutants,gatesim`` (12 minutes). Every check of those groups passed::

    SIGNOFF PARTIAL bgs_lane_eco1 (not signed off): 23 passed; not applicable: antenna; not run: lock, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, faults, record
    pass setup/func/SS: 0.039951 ns (at least 0), pix_valid to u_pixel_fifo.count[2]$_SDFF_PP0_/D
    pass hold/func/FF: 0.004623 ns (at least 0), mdl_rd_data[32] to u_model_fifo.g_entry[0].data[32]$_DFF_P_/D
    pass registers: 6017 of 6350 registers' next states proved equal to the RTL
    pass eco_cells: 1 (at most 267)
    pass drop/VDD: 0.45329 % (at most 0.5)
    pass lines: 100 % (at least 90), 406 of 406 covered
    pass branches: 100 % (at least 90), 166 of 166 covered
    pass all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)

``frozen`` passed with no change to ports, clock tree, pins, pin order or outline, ``equiv``
against the synthesis of the patched RTL, and ``gatesim`` on 24 of 24 netlist runs. The
``rtl`` check proved 6,017 of the 6,350 registers and passed the rest on its random runs, as
for the base. Power
on the workload is 52.66 mW at TT. The SRAM timing and power rest on typical-only views and
are estimates.

The last whole sign-off run of the base lane that we could read (``build/signoff/bgs_lane``,
23:05 UTC) was made on an earlier layout than this base (30,495 placed cells against 31,200
here), so there is no sign-off figure of this base to set beside these. The flow's own
figures, before and after, are in the table above.

The top ran ``--only design,frozen,goals,timing,macros,placement`` (45 minutes)::

    SIGNOFF FAIL bgs_top_eco1 (not signed off): 9 passed; failed: frozen, slack, clocks, goals; ...
    fail setup/func/SS: -0.031971 ns (at least 0), axi_wready to u_axi_wr.axi_wdata[248]$_DFFE_PP_/D; 36 of 28521 endpoints miss, by 0.4955 ns in all
    fail port_skew/func/SS/clk: 0.047892 ns (at most 0.04715), g_lane[0].u_frame.tdata_q[20]$_DFF_P_/CLK at 0.5443, mean 0.5922; 7 of 825 port registers over
    pass hold/func/FF: 0.008638 ns (at least 0), g_lane[0].u_frame.frame_cfg[57]$_DFFE_PP_/QN to u_link.cfg[61]$_DFFE_PP_/SI

Both misses are paths and registers of the top's own layout, which the revision copies
unchanged: ``axi_wready`` into the write port's data registers, and the spread of the top's
port registers around the mean clock arrival. The base's pending list has the same setup miss (16.2 ps on
29 endpoints), and a sign-off run of another base build read it at -16.2 ps too. We did not
run the base configuration on this base build, so the two figures here are not compared
with the base's own. ``frozen`` first
stopped because the copied DEF equals its start::

    error run: frozen.start is the final layout itself

The top is now held against the base's final netlist. A further run,
``--only design,bench,placement,logic,goals`` (4 minutes), passed all ten checks::

    SIGNOFF PARTIAL bgs_top_eco1 (not signed off): 10 passed; not run: lock, coverage, mutants, gatesim, macros, grid, routing, ...
    pass registers: 12470 of 12470 registers' next states proved equal to the RTL
    pass bench_pixels_per_cycle: 0.784 (at least 0.72)
    pass die_area_um2: 1.8169e+05 (at most 1.817e+05)
    pass eco_cells: 0 (at most 329)

Last, ``--only layout`` (57 minutes) passed placement, grid, macros, routing, power and
static drop, with antenna not applicable::

    SIGNOFF PARTIAL bgs_top_eco1 (not signed off): 6 passed; not applicable: antenna; ...
    pass total: 95.94 mW on the run test=workload, mode func, corner TT
    pass drop/VDD: 0.776 % (at most 1.5), 5.43 mV at clkbuf_2_1_0__15932_ (316.926, 123.39)

In the logic run the top's bench (built by Verilator) passed all twelve runs of the patched
bench on the patched RTL, the ``neighbor`` frames at the end of both ``frames`` runs among
them::

    PASS  bench        16 of 16 items passed, 146 s
        pass run/test=frames: BENCH PASS
        pass run/test=frames,seed=2: BENCH PASS

Not done
--------

- No whole sign-off run of either level. ``drc``, ``lvs``, ``lock``, ``rebuilt``, ``faults``
  and ``record`` were not run at either level, nor ``coverage``, ``mutants`` and
  ``gatesim`` at the top. The ``levels`` check of the top needs a whole passing run of the
  eco1 lane.
- The top's setup miss at ``axi_wready`` and its port-register skew are open, as in the base.
  The configurations have no rows in ``signoff/pending`` yet.
- The top's timing models (``bgs_top.lib`` and its TT and FF views) were not written for
  the revision. The eco1 lane's LEF is byte for byte the base's.
- The patch is applied to a copy of the working tree, so ``make eco1-src`` takes whatever
  else is uncommitted under ``rtl``, ``model``, ``doc``, ``tb``, ``designs`` and ``tests``.
- The script stops when the five D pins of a FIFO bit are not on one net, for example if
  hold repair in a rebuilt base puts a buffer in front of some of them. The base builds
  seen so far had none there (hold slack 75 to 78 ps at FF).
- The run table in ``runs/README.rst`` has no row for this run yet.
