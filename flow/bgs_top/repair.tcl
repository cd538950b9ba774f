# bgs_top repair on the routed database

source flow/lib/flow.tcl
source flow/lib/repair.tcl
source flow/$level/setup.tcl

read_corner_libraries $macro_lefs $macro_libs $fast_macro_libs
set ::clock_tree_built 1
open_stage route 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# extracted wires
extract_to $out_dir/repair_before.spef
report_case_nets repair_before
report_stage_timing repair_before

# repair and incremental routing, in rounds
# A repeater that the repair puts in can be routed round a macro and come out over the slew
# limit itself (run 012: a BUFx2 on 133 um of wire for a 48 um span, 342 ps), so what a
# round leaves is repaired by the next, on its own extracted wires.
set routed_repair_rounds 3
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  puts "repair: round $round"
  if {![repair_routed $routed_setup_margin $routed_hold_margin $routed_slew_margin $filler_cells]} {
    break
  }
  extract_to $out_dir/repair.spef
}

# checks and reports
check_constraints repair
check_supply repair
report_case_nets repair
report_stage_timing repair
save_stage repair
