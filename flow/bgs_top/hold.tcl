# bgs_top hold repair at the fast corner

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_corner_libraries $macro_lefs $macro_libs $fast_macro_libs
set ::clock_tree_built 1
open_stage clock 0

# port budgets on the estimated wires
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_stage_timing hold_before_repair

# hold repair
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
hold_scan_enable

# checks and reports
estimate_parasitics -placement
check_constraints hold
check_supply hold
report_stage_timing hold
save_stage hold
