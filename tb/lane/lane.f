rtl/common/bgs_pkg.sv
rtl/common/bgs_tables_pkg.sv
rtl/common/bgs_clock_gate.sv
rtl/common/bgs_sram_256x64.sv
rtl/lane/bgs_lane_fifo.sv
rtl/lane/bgs_lane_window.sv
rtl/lane/bgs_lane_linebuf.sv
rtl/lane/bgs_lane_operands.sv
rtl/lane/bgs_lane_eval.sv
rtl/lane/bgs_lane_tree.sv
rtl/lane/bgs_lane_newest.sv
rtl/lane/bgs_lane_bandwidth.sv
rtl/lane/bgs_lane_update.sv
rtl/lane/bgs_lane_result.sv
rtl/lane/bgs_lane_ctrl.sv
rtl/lane/bgs_lane.sv
tb/models/fakeram_256x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/bgs_ref_pkg.sv
tb/lane/bgs_lane_tb_pkg.sv
tb/lane/bgs_lane_tb.sv
