# bgs_top global routing

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_corner_libraries $macro_lefs $macro_libs $fast_macro_libs
set ::clock_tree_built 1
open_stage hold 0

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $out_dir/groute.congestion.rpt -verbose
estimate_parasitics -global_routing

# port budgets on the global routes
# The SDC picks the port budgets' reference register when it is read, so it is read again
# on the routes. Read before them, it took a register behind a clock gate whose branch the
# global routes put 125 ps after the port registers at FF, and hold repair then hung up to
# eight buffers on each of many AXI4 outputs (150 ps of hold slack left once extracted).
read_constraints
estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# repair on the routed wires
# Repeater nets that cross the lane strips are routed round the lanes and the buffer macros,
# up to three times their span (run 005: 400 um of wire for a 124 um span, 66 fF). The
# global routes see those detours, and the extracted wires agree with them within 30%, so
# slew and capacitance are repaired here with a margin for that spread.
run_hook route_repair
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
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
