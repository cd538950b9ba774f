# bgs_lane ECO 2: BW_FLOOR capture flops and the luma clamp ahead of the scale table

source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
set level bgs_lane
source flow/bgs_lane/setup.tcl
source flow/eco/eco2_lib.tcl

set base_dir $::env(ECO_BASE)
read_corner_libraries $macro_lefs $macro_libs $macro_libs
set ::clock_tree_built 1
read_db $base_dir/final.odb
read_constraints
dont_use_cells
read_spef -corner slow $base_dir/final.spef
read_spef -corner fast $base_dir/final.spef
set block [ord::get_db_block]
remember_locations

# registers of the change
set luma_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend luma_registers [find_register u_window.own_model [expr {192 + $bit}] {$_DFF_P_}]
}
set scale_registers {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend scale_registers [find_register u_operands.scale_y $bit {$_DFFE_PP_}]
}
set capture_references {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend capture_references [find_register u_ctrl.bw_init_c $bit {$_DFFE_PP_}]
}

# touched paths in the base
set luma_pins [lmap inst $luma_registers { get_pins [$inst getName]/CLK }]
set scale_pins [lmap inst $scale_registers { get_pins [$inst getName]/D }]
set capture_pins [lmap inst $capture_references { get_pins [$inst getName]/D }]
report_touched_paths $out_dir/eco2_lane.before.rpt base [list \
  luma_to_scale $luma_pins $scale_pins luma_to_any $luma_pins {} capture {} $capture_pins \
  whole_lane {} {}]

# Fillers go first, so that the new cells find free sites. The incremental global route
# then follows every change of the netlist.
remove_fillers
set_routing_layers -signal $signal_layers
global_route -start_incremental

# floor capture flops
# Each flop copies the D logic of the BW_INIT_C flop of the same bit, whose enable is the
# frame's first pixel, with cfg_bw_floor in place of cfg_bw_init_c.
set floor_registers {}
for {set bit 0} {$bit < 4} {incr bit} {
  set reference [lindex $capture_references $bit]
  set flop [copy_register $reference "u_ctrl.bw_floor\\\[$bit\\\]\$_DFFE_PP_" \
    cfg_bw_init_c\[$bit\] cfg_bw_floor\[$bit\]]
  lappend floor_registers $flop
}

# luma clamp
# The clamp works on the flops' QN outputs and gives its result in the same polarity, so
# it stands in for the QN nets of own_model[199:192] wherever the scale table reads them.
# With hi = bw_y[7:4] and f = BW_FLOOR, the index is bw_y when hi >= f and {f, 0000}
# otherwise. hi < f is the borrow out of hi - f, from generate (hi = 0, f = 1) and propagate
# (not hi = 1, f = 0) terms in two levels, because the clamp sits on a path that had
# 247 ps in hand. The clamp takes LVT cells for the same reason.
set luma_nets [lmap inst $luma_registers { [$inst findITerm QN] getNet }]
set floor_nets [lmap inst $floor_registers { [$inst findITerm QN] getNet }]
lassign [centre_of $luma_registers] clamp_x clamp_y

# The floor flops stand at the clamp rather than beside the BW_INIT_C flops, because their
# path into the scale table is the tighter one and their capture from the port has time.
foreach flop $floor_registers {
  $flop setLocation $clamp_x $clamp_y
}

set generate {}
set propagate {}
for {set bit 0} {$bit < 4} {incr bit} {
  set high [lindex $luma_nets [expr {4 + $bit}]]
  set floor [eco_gate INVx2_ASAP7_75t_L floor_$bit [list A [lindex $floor_nets $bit]] $clamp_x $clamp_y]
  lappend generate [eco_gate AND2x2_ASAP7_75t_L generate_$bit [list A $high B $floor] $clamp_x $clamp_y]
  if {$bit > 0} {
    lappend propagate [eco_gate OR2x2_ASAP7_75t_L propagate_$bit [list A $high B $floor] $clamp_x $clamp_y]
  } else {
    lappend propagate ""
  }
}
lassign $generate generate_0 generate_1 generate_2 generate_3
lassign $propagate - propagate_1 propagate_2 propagate_3
set borrow_low [eco_gate AO21x2_ASAP7_75t_L borrow_low [list A1 $propagate_1 A2 $generate_0 B $generate_1] $clamp_x $clamp_y]
set borrow_high [eco_gate AO21x2_ASAP7_75t_L borrow_high [list A1 $propagate_3 A2 $generate_2 B $generate_3] $clamp_x $clamp_y]
set propagate_high [eco_gate AND2x2_ASAP7_75t_L propagate_high [list A $propagate_3 B $propagate_2] $clamp_x $clamp_y]
set below [eco_gate AO21x2_ASAP7_75t_L below [list A1 $propagate_high A2 $borrow_low B $borrow_high] $clamp_x $clamp_y]
set above [eco_gate AOI21x1_ASAP7_75t_L above [list A1 $propagate_high A2 $borrow_low B $borrow_high] $clamp_x $clamp_y]

set clamp_nets {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend clamp_nets [eco_gate OR2x2_ASAP7_75t_L clamp_$bit [list A $below B [lindex $luma_nets $bit]] $clamp_x $clamp_y]
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend clamp_nets [eco_gate AO22x2_ASAP7_75t_L clamp_[expr {4 + $bit}] \
    [list A1 $above A2 [lindex $luma_nets [expr {4 + $bit}]] B1 $below B2 [lindex $floor_nets $bit]] $clamp_x $clamp_y]
}

# scale table inputs
# Gates of the table that also feed other logic (the bandwidth update reads the same
# flops) are copied for the table, and the table's own gates are moved onto the clamp.
set moved [redirect_cone $luma_nets $clamp_nets $scale_registers]
puts "eco: scale table inputs: [dict get $moved rewired] pins moved onto the clamp, [dict get $moved copied] shared gates copied"

# scan chain and clock
set chain_rows [read_chain_table $base_dir/scan_chains.tsv]
set chain_rows [insert_into_chain $chain_rows $floor_registers]
write_chain_table $out_dir/scan_chains.tsv $chain_rows
foreach flop $floor_registers {
  join_clock_leaf $flop clk
}

# placement
# Every unchanged cell is locked while the new ones are legalized, so nothing else moves.
legalize_new_cells

global_route -end_incremental

# timing repair
# The clamp takes about 140 ps, more than the base's path into the scale table may have in
# hand, so the paths of the change are repaired on their global routes before routing.
repair_change_timing $scale_registers

# routing
destroy_touched_wires
detailed_route -output_drc $out_dir/eco2_lane.drc.rpt -verbose 1
check_route_violations $out_dir/eco2_lane.drc.rpt

# filler
unset_dont_use $filler_cells
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply final

# final database and netlist
save_stage final
write_verilog $out_dir/final.v
write_sdc $out_dir/final.sdc

# parasitics, with the platform's via resistances on the cut layers
set_cut_layer_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef

# reports
check_constraints final
report_clock_tree final clk
report_stage_timing final
run_hook final_reports
set floor_pins [lmap inst $floor_registers { get_pins [$inst getName]/D }]
set floor_clock_pins [lmap inst $floor_registers { get_pins [$inst getName]/CLK }]
report_touched_paths $out_dir/eco2_lane.after.rpt eco2 [list \
  luma_to_scale $luma_pins $scale_pins luma_to_any $luma_pins {} capture {} $capture_pins \
  floor_capture {} $floor_pins floor_to_scale $floor_clock_pins $scale_pins whole_lane {} {}]
report_eco_counts $out_dir/eco2_lane.counts
