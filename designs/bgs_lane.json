{
  "top": "bgs_lane",
  "files": [
    "rtl/common/bgs_pkg.sv",
    "rtl/common/bgs_tables_pkg.sv",
    "rtl/common/bgs_clock_gate.sv",
    "rtl/common/bgs_sram_256x64.sv",
    "rtl/lane/bgs_lane_fifo.sv",
    "rtl/lane/bgs_lane_window.sv",
    "rtl/lane/bgs_lane_linebuf.sv",
    "rtl/lane/bgs_lane_operands.sv",
    "rtl/lane/bgs_lane_eval.sv",
    "rtl/lane/bgs_lane_tree.sv",
    "rtl/lane/bgs_lane_newest.sv",
    "rtl/lane/bgs_lane_bandwidth.sv",
    "rtl/lane/bgs_lane_update.sv",
    "rtl/lane/bgs_lane_result.sv",
    "rtl/lane/bgs_lane_ctrl.sv",
    "rtl/lane/bgs_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bgs_lane_tb",
    "files": [
      "model/bgs_ref_pkg.sv",
      "tb/lane/bgs_lane_tb_pkg.sv",
      "tb/lane/bgs_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=rows",
      "+test=extra",
      "+test=cut +seed=1",
      "+test=cut +seed=2",
      "+test=init",
      "+test=invalid",
      "+test=reset",
      "+test=counters",
      "+test=stalls +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bgs_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bgs_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
