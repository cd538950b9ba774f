rtl/common/bgs_pkg.sv
rtl/common/bgs_tables_pkg.sv
rtl/top/bgs_top_pkg.sv
rtl/common/bgs_clock_gate.sv
rtl/common/bgs_reset_sync.sv
rtl/common/bgs_sram_256x128.sv
rtl/common/bgs_sram_256x64.sv
rtl/common/bgs_sram_64x256.sv
rtl/common/bgs_sync.sv
rtl/lane/bgs_lane.sv
rtl/lane/bgs_lane_bandwidth.sv
rtl/lane/bgs_lane_ctrl.sv
rtl/lane/bgs_lane_eval.sv
rtl/lane/bgs_lane_fifo.sv
rtl/lane/bgs_lane_linebuf.sv
rtl/lane/bgs_lane_newest.sv
rtl/lane/bgs_lane_operands.sv
rtl/lane/bgs_lane_result.sv
rtl/lane/bgs_lane_tree.sv
rtl/lane/bgs_lane_update.sv
rtl/lane/bgs_lane_window.sv
rtl/top/bgs_top.sv
rtl/top/bgs_top_axi_rd.sv
rtl/top/bgs_top_axi_wr.sv
rtl/top/bgs_top_frame.sv
rtl/top/bgs_top_link.sv
rtl/top/bgs_top_merge.sv
rtl/top/bgs_top_queue.sv
rtl/top/bgs_top_rd_lane.sv
rtl/top/bgs_top_regs.sv
rtl/top/bgs_top_wr_lane.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/bgs_ref_pkg.sv
tb/top/bgs_top_tb_pkg.sv
tb/top/bgs_ahb_master.sv
tb/top/bgs_axi_mem.sv
tb/top/bgs_pix_source.sv
tb/top/bgs_res_sink.sv
tb/top/bgs_top_tb.sv
