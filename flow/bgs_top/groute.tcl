# bgs_top global routing

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_corner_libraries $macro_lefs $macro_libs $fast_macro_libs
set ::clock_tree_built 1
open_stage hold

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $out_dir/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# repair on the routed wires
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable
detailed_placement
global_route -end_incremental

# checks and reports
estimate_parasitics -global_routing
check_placement -verbose
check_constraints groute
report_stage_timing groute
save_stage groute
