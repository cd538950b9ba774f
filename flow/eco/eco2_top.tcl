# bgs_top ECO 2: BW_FLOOR (MODE[27:24]) written and read back in the register block
# This stage makes the change on the routed base and routes it; flow/eco/eco2_top_close.tcl
# takes it from there to the final database.

source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/repair.tcl
set level bgs_top
set ::env(FLOW_LANE) $::env(ECO_LANE)
source flow/bgs_top/setup.tcl
source flow/eco/eco2_lib.tcl

# The touched nets over a slew or capacitance limit, repaired on their global routes with
# every other net held. New and resized cells are legalized with the rest locked, and the
# nets on their pins count as touched, so that they are routed again.
proc repair_touched_nets {slew_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $::eco_touched_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "eco: on global routes, [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations before the repair"
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    lappend changed $inst
  }
  if {[llength $changed]} {
    set_placement_padding -instances [lmap inst $changed { $inst getName }] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        touch $net
      }
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "eco: on global routes, [llength $changed] cells added or resized by the repair;\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
    violations after it"
  return [llength $changed]
}

# State that the closing stage needs besides the database: the nets and cells of the change,
# the cells that it removed, the base's cell locations (to count moved cells) and the pins of
# the touched path groups, all by name.
proc write_eco_state {file groups} {
  set handle [open $file w]
  puts $handle "# ECO 2 top: state of the routed change, written by flow/eco/eco2_top.tcl"
  puts $handle [list set ::eco_state_touched_nets [dict keys $::eco_touched_nets]]
  puts $handle [list set ::eco_state_new_insts [lmap inst $::eco_new_insts { $inst getName }]]
  puts $handle [list set ::eco_removed_insts $::eco_removed_insts]
  puts $handle [list set ::eco_old_locations $::eco_old_locations]
  set named {}
  foreach {label from to} $groups {
    lappend named $label [lmap pin $from { get_full_name $pin }] [lmap pin $to { get_full_name $pin }]
  }
  puts $handle [list set ::eco_state_groups $named]
  close $handle
}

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

# Copies that the base already has
# A copied buffer is left out, and its loads read its input. A copied gate whose inputs are,
# through buffers, those of a gate of the base with the same cell (in any order where the
# cell's function allows it) is left out too, and its loads read that gate's output at the
# point of its buffer tree nearest to the copy. The write data of MODE[27:24] is decoded in
# the base for every register that takes those bits, where the channels between the lanes
# cross; the copies then add no load to the write data registers there.
proc is_buffer_cell {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc root_net {net} {
  while 1 {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![is_buffer_cell $driver]} {
      return $net
    }
    set net [[lindex [input_iterms $driver] 0] getNet]
  }
}
proc buffer_tree_nets {net} {
  set nets [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach each $frontier {
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![is_buffer_cell $load]} continue
        foreach output [output_nets $load] {
          lappend nets $output
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $nets
}
proc input_signature {inst} {
  set pins {}
  foreach iterm [input_iterms $inst] {
    lappend pins [list [[$iterm getMTerm] getName] [[root_net [$iterm getNet]] getName]]
  }
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]+x} [[$inst getMaster] getName]]} {
    return [lsort [lmap pin $pins { lindex $pin 1 }]]
  }
  return [lsort -index 0 $pins]
}
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm $to
    }
  }
}
proc drop_new_inst {inst} {
  foreach iterm [input_iterms $inst] {
    touch [$iterm getNet]
  }
  foreach net [output_nets $inst] {
    dict unset ::eco_touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
  set name [$inst getName]
  set ::eco_new_insts [lmap each $::eco_new_insts { expr {[$each getName] eq $name ? [continue] : $each} }]
  odb::dbInst_destroy $inst
}
proc share_with_base {} {
  set dropped_buffers 0
  set shared 0
  set changed 1
  while {$changed} {
    set changed 0
    set new [dict create]
    foreach inst $::eco_new_insts {
      dict set new [$inst getName] 1
    }
    foreach inst $::eco_new_insts {
      if {[is_register $inst]} continue
      set output [lindex [output_nets $inst] 0]
      if {[is_buffer_cell $inst]} {
        move_loads $output [[lindex [input_iterms $inst] 0] getNet]
        drop_new_inst $inst
        incr dropped_buffers
        set changed 1
        break
      }
      set master [[$inst getMaster] getName]
      set signature [input_signature $inst]
      set match ""
      set root [root_net [[lindex [input_iterms $inst] 0] getNet]]
      foreach net [buffer_tree_nets $root] {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set candidate [$iterm getInst]
          if {[dict exists $new [$candidate getName]] || [[$candidate getMaster] getName] ne $master} continue
          if {[llength [output_nets $candidate]] != 1} continue
          if {[input_signature $candidate] eq $signature} {
            set match $candidate
            break
          }
        }
        if {$match ne ""} break
      }
      if {$match eq ""} continue
      lassign [inst_centre $inst] x y
      set best ""
      foreach net [buffer_tree_nets [lindex [output_nets $match] 0]] {
        lassign [inst_centre [net_driver_inst $net]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
      puts "eco: [$inst getName] is [$match getName] of the base, read at [[lindex $best 1] getName]"
      move_loads $output [lindex $best 1]
      drop_new_inst $inst
      incr shared
      set changed 1
      break
    }
  }
  puts "eco: $dropped_buffers copied buffers left out, $shared copied gates read from the base's"
}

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
share_with_base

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
# New cells keep a free site on each side, so that the router reaches their pins where the
# cells around them stand close (the crossing of the lane channels above all).
set_placement_padding -instances [lmap inst $::eco_new_insts { $inst getName }] -left 1 -right 1
legalize_new_cells

# repair of the change on its global routes
# The floor registers stand by their lanes' committed copies, 100 to 200 um from the write
# data registers and the MODE write enables, so the copied write logic hangs long branches
# on those nets. Routed first and repaired on extracted wires (the fourth version of this
# script, on run 012's base), they were 1.2 to 2.3 ns slew and took 78 buffers whose route
# left 7 router violations where the lane channels cross. The touched nets are therefore
# repaired on their global routes, as the base's groute stage repairs its nets, and the
# detailed router then sees the change and its buffers at once.
global_route -end_incremental
estimate_parasitics -global_routing
repair_touched_nets $route_slew_margin

# routing
# The pattern registers stand where the channels between the lanes cross, which global
# routing puts at 136% of what detailed routing can fill with the change. On the base of
# run 012 the incremental route of the first version of this script left 1,580 violations
# there, and a full route of every signal wire, tried in the third and fifth versions, left
# 132 and 617. The change is therefore routed incrementally alone, in up to five calls, each
# going on from the wires of the one before: unrouting the nets in the violations, or every
# net round them, before a call (fourth and ninth versions) gave the router more to lay out
# again where there is no room, and the count rose.
destroy_touched_wires
detailed_route -output_drc $out_dir/eco2_top.drc.rpt -verbose 1
for {set call 2} {$call <= 5 && [route_violations $out_dir/eco2_top.drc.rpt]} {incr call} {
  detailed_route -output_drc $out_dir/eco2_top.drc.rpt -verbose 1
}
check_route_violations $out_dir/eco2_top.drc.rpt

# database of the routed change, for the closing stage (flow/eco/eco2_top_close.tcl)
# The closing stage starts from here, so that a change to it does not route the change again.
write_db $out_dir/eco_route.odb
write_eco_state $out_dir/eco_route.state.tcl $touched_groups
