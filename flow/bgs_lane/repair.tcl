# bgs_lane repair on the routed database

source flow/lib/flow.tcl
source flow/lib/repair.tcl
source flow/$level/setup.tcl

read_corner_libraries $macro_lefs $macro_libs $macro_libs
set ::clock_tree_built 1
open_stage route 0
set_routing_layers -signal $signal_layers

# extracted wires
extract_to $out_dir/repair_before.spef
report_case_nets repair_before
report_stage_timing repair_before

# repair and incremental routing
set changed [repair_routed $routed_setup_margin $routed_hold_margin $routed_slew_margin $filler_cells]
if {$changed} {
  extract_to $out_dir/repair.spef
}

# checks and reports
check_constraints repair
check_supply repair
report_case_nets repair
report_stage_timing repair
save_stage repair
