# bgs_top clock tree

source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
open_stage scan

# trees
# The model buffers come off the clock net first and go on the register tree after it. The
# lanes stay on the net: their models carry the lane's own tree, so the builder drives each
# lane's clock pin early by that much.
set detached [detach_macro_clocks $sram_masters clk]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size 64 -sink_clustering_max_diameter 60 -distance_between_buffers 150 \
  -no_tree_balance -apply_ndr none
attach_macro_clocks $detached
report_cts -out_file $out_dir/clock.cts.rpt

# constraints behind the tree
# Port budgets move onto the mean register arrival once the clock is propagated.
set ::clock_tree_built 1
read_constraints

# port registers on global routes
# The SDC is read again afterwards, so the port budgets take the new mean arrival.
set_routing_layers -signal $signal_layers -clock $clock_layers
balance_port_registers {clk hclk} $port_clock_window
read_constraints
estimate_parasitics -placement
report_clock_tree clock {clk hclk}
report_lane_clock_pins clock
report_stage_timing clock_before_repair

# setup repair
repair_timing -setup
detailed_placement
check_placement -verbose

# checks and reports
estimate_parasitics -placement
check_constraints clock
check_supply clock
report_clock_tree clock {clk hclk}
report_lane_clock_pins clock
report_stage_timing clock
save_stage clock
