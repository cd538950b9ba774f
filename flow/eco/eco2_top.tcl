# bgs_top ECO 2: BW_FLOOR (MODE[27:24]) written and read back in the register block

source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/repair.tcl
set level bgs_top
set ::env(FLOW_LANE) $::env(ECO_LANE)
source flow/bgs_top/setup.tcl
source flow/eco/eco2_lib.tcl

# The L outline goes with the layout, for the checks of every later session.
set base_dir $::env(ECO_BASE)
if {[file exists $base_dir/outline.tcl]} {
  file copy -force $base_dir/outline.tcl $out_dir/outline.tcl
  source $out_dir/outline.tcl
}
read_corner_libraries $macro_lefs $macro_libs $fast_macro_libs
set ::clock_tree_built 1
read_db $base_dir/final.odb
read_constraints
dont_use_cells
read_spef -corner slow $base_dir/final.spef
read_spef -corner fast $base_dir/final.spef
set block [ord::get_db_block]
remember_locations

# registers of the change
# Bit k of lane n's BW_FLOOR is bit 96 n + k of the staged group. The BW_INIT_Y bit 96 n + 8 + k
# of the same lane is written by the same MODE access from hwdata bit 8 + k and resets to 0,
# so its D logic serves as the pattern.
set floor_registers {}
set pattern_registers {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend floor_registers [find_register u_regs.staged [expr {96 * $lane + $bit}] {$_DFFE_PP_}]
    lappend pattern_registers [find_register u_regs.staged [expr {96 * $lane + 8 + $bit}] {$_DFFE_PP_}]
  }
}
set read_registers {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend read_registers [find_register u_regs.ahb_hrdata [expr {24 + $bit}] {$_DFFE_PP_}]
}

# touched paths in the base
set floor_d [lmap inst $floor_registers { get_pins [$inst getName]/D }]
set floor_clock [lmap inst $floor_registers { get_pins [$inst getName]/CLK }]
set read_d [lmap inst $read_registers { get_pins [$inst getName]/D }]
set write_data [lmap bit {0 1 2 3} { get_pins [[find_register u_regs.hwdata_q [expr {24 + $bit}] {$_DFF_P_}] getName]/CLK }]
set touched_groups [list floor_write {} $floor_d floor_out $floor_clock {} read_back {} $read_d \
  write_data $write_data {} whole_top {} {}]
report_touched_paths $out_dir/eco2_top.before.rpt base $touched_groups

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# writes
# Each staged floor flop takes a copy of its pattern's D logic that reads hwdata bit 24 + k
# for 8 + k and its own output for the pattern's, all of it beside the flop: the patterns
# stand where the channels between the lanes cross. The old D logic, which only held the
# reset value, goes if nothing else reads it.
set removed 0
foreach target $floor_registers pattern $pattern_registers {
  regexp {staged\\\[(\d+)\\\]} [$target getName] -> index
  set lane [expr {$index / 96}]
  set bit [expr {$index % 96}]
  set data_from [[[find_register u_regs.hwdata_q [expr {8 + $bit}] {$_DFF_P_}] findITerm QN] getNet]
  set data_to [[[find_register u_regs.hwdata_q [expr {24 + $bit}] {$_DFF_P_}] findITerm QN] getNet]
  set substitutions [dict create [[[$pattern findITerm QN] getNet] getName] [[$target findITerm QN] getNet] \
    [$data_from getName] $data_to]
  set new_d [copy_d_logic $pattern $substitutions floor_${lane}_$bit "" [$target getLocation]]
  set old_d [[$target findITerm D] getNet]
  reconnect [$target findITerm D] $new_d
  incr removed [remove_unloaded_logic $old_d]
}
puts "eco: 16 staged floor flops written from hwdata\[27:24\], $removed gates of their hold logic removed"

# read-back
# The read data register of bit 24 + k loads read_value[24 + k] in the first data phase of a
# read (hsel, htrans[1], hready, hsize 2 and a read, all as registered at the pins). MODE
# gives 0 there in the base, so ORing in the floor bit of the addressed lane, qualified by
# that phase and the MODE address (haddr[11:8] 1, haddr[5:2] 4), gives the new read data.
proc pin_register {name {index ""}} {
  if {$index eq ""} {
    set inst [[ord::get_db_block] findInst "u_regs.${name}\$_DFF_P_"]
    if {$inst eq "NULL"} {
      fail "eco: no register u_regs.$name"
    }
  } else {
    set inst [find_register u_regs.$name $index {$_DFF_P_}]
  }
  return [[$inst findITerm QN] getNet]
}
# The read data registers stand where the channels between the lanes cross, the base's most
# crowded spot, so only the last gate of each bit goes beside them. The address decode goes
# to the middle of the registers that it reads, and the floor bits' inverters beside the
# floor registers.
set literal_registers {}
foreach {name index} {hsel_q "" htrans_active_q "" hready_q "" hsize_q 1 haddr_q 8 haddr_q 4 hsize_q 0 hsize_q 2
                      hwrite_q "" haddr_q 11 haddr_q 10 haddr_q 9 haddr_q 5 haddr_q 3 haddr_q 2 haddr_q 6 haddr_q 7} {
  lappend literal_registers [net_driver_inst [pin_register $name $index]]
}
lassign [centre_of $literal_registers] read_x read_y

set high_literals {}
foreach {name index} {hsel_q "" htrans_active_q "" hready_q "" hsize_q 1 haddr_q 8 haddr_q 4} {
  lappend high_literals [eco_gate INVx1_ASAP7_75t_R read_${name}$index [list A [pin_register $name $index]] $read_x $read_y]
}
set low_literals {}
foreach {name index} {hsize_q 0 hsize_q 2 hwrite_q "" haddr_q 11 haddr_q 10 haddr_q 9 haddr_q 5 haddr_q 3 haddr_q 2} {
  lappend low_literals [pin_register $name $index]
}
set literals [concat $high_literals $low_literals]
set terms {}
foreach group {{0 4} {5 9} {10 14}} {
  lassign $group first last
  set inputs {}
  foreach pin {A B C D E} net [lrange $literals $first $last] {
    lappend inputs $pin $net
  }
  lappend terms [eco_gate AND5x1_ASAP7_75t_R read_mode_$first $inputs $read_x $read_y]
}
set mode_read [eco_gate AND3x1_ASAP7_75t_R read_mode [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2]] $read_x $read_y]

set lane_low [pin_register haddr_q 6]
set lane_high [pin_register haddr_q 7]
set lane_low_set [eco_gate INVx1_ASAP7_75t_R read_haddr6 [list A $lane_low] $read_x $read_y]
set lane_high_set [eco_gate INVx1_ASAP7_75t_R read_haddr7 [list A $lane_high] $read_x $read_y]
set lane_selects {}
foreach lane {0 1 2 3} low [list $lane_low $lane_low_set $lane_low $lane_low_set] \
  high [list $lane_high $lane_high $lane_high_set $lane_high_set] {
  lappend lane_selects [eco_gate AND3x1_ASAP7_75t_R read_lane_$lane [list A $mode_read B $low C $high] $read_x $read_y]
}

for {set bit 0} {$bit < 4} {incr bit} {
  set register [lindex $read_registers $bit]
  lassign [$register getLocation] x y
  set values {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set staged [lindex $floor_registers [expr {4 * $lane + $bit}]]
    lassign [$staged getLocation] floor_x floor_y
    lappend values [eco_gate INVx1_ASAP7_75t_R read_floor_${lane}_$bit [list A [[$staged findITerm QN] getNet]] $floor_x $floor_y]
  }
  set lower [eco_gate AO22x1_ASAP7_75t_R read_lower_$bit [list A1 [lindex $lane_selects 0] A2 [lindex $values 0] \
    B1 [lindex $lane_selects 1] B2 [lindex $values 1]] $x $y]
  set upper [eco_gate AO22x1_ASAP7_75t_R read_upper_$bit [list A1 [lindex $lane_selects 2] A2 [lindex $values 2] \
    B1 [lindex $lane_selects 3] B2 [lindex $values 3]] $x $y]
  set old_d [[$register findITerm D] getNet]
  set new_d [eco_gate OR3x1_ASAP7_75t_R read_data_$bit [list A $old_d B $lower C $upper] $x $y]
  reconnect [$register findITerm D] $new_d
}

# scan chains
# The register block gains no flop. Chains 4 n + k run through chain k of lane n, so they
# take the eco2 lane's table, and the top's own chains stay as they were.
set lane_rows [read_chain_table $::env(ECO_LANE)/scan_chains.tsv]
set top_rows {}
foreach row [read_chain_table $base_dir/scan_chains.tsv] {
  if {[lindex $row 0] >= 16} {
    lappend top_rows $row
  }
}
set chain_rows {}
for {set chain 0} {$chain < 16} {incr chain} {
  set lane [expr {$chain / 4}]
  set rows [lmap row $lane_rows { expr {[lindex $row 0] == $chain % 4 ? $row : [continue]} }]
  foreach row [lrange $rows 0 end-1] {
    lassign $row - position name inverted
    lappend chain_rows [list $chain $position u_lane$lane/$name $inverted]
  }
  lassign [lindex $rows end] - position name inverted
  lappend chain_rows [list $chain $position scan_out\[$chain\] $inverted]
}
write_chain_table $out_dir/scan_chains.tsv [concat $chain_rows $top_rows]

# placement
legalize_new_cells

# routing
# The floor registers stand where the channels between the lanes cross, which global
# routing puts at 136% of what detailed routing can fill with the change. On the base of
# run 012 the incremental route of the first version of this script left 1,580 violations
# there. Where the incremental route does not close, every signal
# wire is routed again from new global routes, as the base's own route stage did; clock
# tree cells, places and sinks, pins and outline stay as they are.
global_route -end_incremental
destroy_touched_wires
detailed_route -output_drc $out_dir/eco2_top.drc.rpt -verbose 1
if {[route_violations $out_dir/eco2_top.drc.rpt]} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: the incremental route did not close; $unrouted nets routed again in full"
  global_route -congestion_report_file $out_dir/eco2_top.congestion.rpt -verbose
  detailed_route -output_drc $out_dir/eco2_top.drc.rpt -verbose 1
  if {[route_violations $out_dir/eco2_top.drc.rpt]} {
    detailed_route -output_drc $out_dir/eco2_top.drc.rpt -verbose 1
  }
}
check_route_violations $out_dir/eco2_top.drc.rpt

# filler
unset_dont_use $filler_cells
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply final

# repair on the routed database
# The new logic reads registers that lie by the lanes and in the channels, so some new nets
# cross the die. They are repaired on extracted wires as the base's repair stage does: the
# nets over a slew or capacitance limit, setup and hold, with every other cell held and only
# the changed nets routed again, in up to three rounds.
extract_to $out_dir/repair_before.spef
for {set round 1} {$round <= 3} {incr round} {
  set repaired [repair_routed $routed_setup_margin $routed_hold_margin $routed_slew_margin $filler_cells]
  puts "eco: repair round $round added or changed $repaired cells"
  if {!$repaired} {
    break
  }
  extract_to $out_dir/repair.spef
}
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
# The lane pins of cfg_bw_floor are timed from here on, since the eco2 lane reads them.
check_constraints final
report_clock_tree final {clk hclk}
report_stage_timing final
run_hook final_reports
set lane_pins [get_pins u_lane*/cfg_bw_floor*]
report_touched_paths $out_dir/eco2_top.after.rpt eco2 [concat $touched_groups [list lane_pins {} $lane_pins]]
report_eco_counts $out_dir/eco2_top.counts
