{
  "top": "bgs_top",
  "files": [
    "rtl/common/bgs_pkg.sv",
    "rtl/common/bgs_tables_pkg.sv",
    "rtl/top/bgs_top_pkg.sv",
    "rtl/common/bgs_clock_gate.sv",
    "rtl/common/bgs_reset_sync.sv",
    "rtl/common/bgs_sram_256x128.sv",
    "rtl/common/bgs_sram_256x64.sv",
    "rtl/common/bgs_sram_64x256.sv",
    "rtl/common/bgs_sync.sv",
    "rtl/lane/bgs_lane.sv",
    "rtl/lane/bgs_lane_bandwidth.sv",
    "rtl/lane/bgs_lane_ctrl.sv",
    "rtl/lane/bgs_lane_eval.sv",
    "rtl/lane/bgs_lane_fifo.sv",
    "rtl/lane/bgs_lane_linebuf.sv",
    "rtl/lane/bgs_lane_newest.sv",
    "rtl/lane/bgs_lane_operands.sv",
    "rtl/lane/bgs_lane_result.sv",
    "rtl/lane/bgs_lane_tree.sv",
    "rtl/lane/bgs_lane_update.sv",
    "rtl/lane/bgs_lane_window.sv",
    "rtl/top/bgs_top.sv",
    "rtl/top/bgs_top_axi_rd.sv",
    "rtl/top/bgs_top_axi_wr.sv",
    "rtl/top/bgs_top_frame.sv",
    "rtl/top/bgs_top_link.sv",
    "rtl/top/bgs_top_merge.sv",
    "rtl/top/bgs_top_queue.sv",
    "rtl/top/bgs_top_rd_lane.sv",
    "rtl/top/bgs_top_regs.sv",
    "rtl/top/bgs_top_wr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bgs_top_tb",
    "files": [
      "model/bgs_ref_pkg.sv",
      "tb/top/bgs_top_tb_pkg.sv",
      "tb/top/bgs_ahb_master.sv",
      "tb/top/bgs_axi_mem.sv",
      "tb/top/bgs_pix_source.sv",
      "tb/top/bgs_res_sink.sv",
      "tb/top/bgs_top_tb.sv"
    ],
    "inc": [
      "tb/top"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=registers",
      "+test=malformed",
      "+test=stop",
      "+test=rqueue",
      "+test=reset_clk",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=frames +seed=2",
      "+test=stop +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bgs_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "bgs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bgs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
