# bgs_top final database, netlist, parasitics and reports

source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/$level/setup.tcl

read_corner_libraries $macro_lefs $macro_libs $fast_macro_libs
set ::clock_tree_built 1
open_stage repair 0

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $out_dir/final.v

# parasitics
# The extraction rules hold one process corner, so both timing corners read the same SPEF.
extract_to $out_dir/final.spef
write_sdc $out_dir/final.sdc

# checks and reports
check_constraints final
report_case_nets final
report_clock_tree final {clk hclk}
report_lane_clock_pins final
report_stage_timing final
run_hook final_reports
