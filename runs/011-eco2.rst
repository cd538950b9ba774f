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
the hclk chain 21. The register block therefore needs no new flop, only the write decode into
the staged flops and the read-back mux. The four new flops of the ECO are the lane's own
capture of ``cfg_bw_floor`` at the frame start, in the same way as the lane takes every other
``cfg_`` input, because the lane must ignore its ``cfg_`` inputs once a frame has started.
