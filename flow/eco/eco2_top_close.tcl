# bgs_top ECO 2, closing stage: from the routed change (flow/eco/eco2_top.tcl) to the final
# database, netlist, parasitics and reports

source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/repair.tcl
set level bgs_top
set ::env(FLOW_LANE) $::env(ECO_LANE)
source flow/bgs_top/setup.tcl
source flow/eco/eco2_lib.tcl
# The detailed route that takes given nets first comes from a hook (tools/hooks).
run_hook eco_route_first
if {[info commands route_first] eq ""} {
  fail "eco: no route_first procedure from the hook eco_route_first"
}

# the routed change and its state
if {[file exists $out_dir/outline.tcl]} {
  source $out_dir/outline.tcl
}
read_corner_libraries $macro_lefs $macro_libs $fast_macro_libs
set ::clock_tree_built 1
read_db $out_dir/eco_route.odb
read_constraints
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $out_dir/eco_route.state.tcl
set block [ord::get_db_block]
foreach name $::eco_state_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "eco: the touched net $name is not in the routed change"
  }
  dict set ::eco_touched_nets $name $net
}
foreach name $::eco_state_new_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "eco: the new cell $name is not in the routed change"
  }
  lappend ::eco_new_insts $inst
}
set touched_groups {}
foreach {label from to} $::eco_state_groups {
  lappend touched_groups $label [expr {[llength $from] ? [get_pins $from] : {}}] \
    [expr {[llength $to] ? [get_pins $to] : {}}]
}
puts "eco: routed change read, [dict size $::eco_touched_nets] touched nets, [llength $::eco_new_insts] new cells"

# nets of the base that the change's routes lengthened
# The router moves the base's wires to make way for the change and for the repair. In the
# tenth version of this script a path of the base that crosses the channels' meeting point
# went from +100.5 ps to -105.7 ps (g_lane[2].u_rd.request to g_lane[3].u_rd.request), and
# the repair, resizing and buffering in the crossing, left router violations there.
# Protecting the base's critical nets from the start (eleventh version) left the change's
# own route with 3 violations. Routing the nets of the failing paths again first, before
# the repair (twelfth version), took that path back to +34.8 ps, and the repair's route then
# moved them once more (-171.2 ps). So the base's nets on the paths that miss setup lose
# their wires and are routed again first, giving way last: once the change is routed, and
# again after each round of the repair, before the next one judges the wires. In the
# thirteenth version the victims' route was clean with setup back to +34.8 ps, and the
# repair then ran only for three slew violations on two nets of the base that the change's
# route had lengthened (_49331_/B at 940 ps against 320), buffering them in the crossing;
# its route moved the victims once more and left a short there. The nets of the base over a
# slew or capacitance limit are therefore victims too, so that the repair meets only what
# the change itself misses. Taken with the setup victims in one round (fifteenth version),
# 25 nets left 70, 26 and then 127 violations; so the first round takes the nets of the
# failing setup paths alone (23 nets, clean in one call), and the second adds those over a
# limit (2 nets, lengthened from 113 and 110 um to 476 and 458 um). A third round judges the
# second's wires, and what it still finds goes to the repair.
proc reroute_victims {} {
  global out_dir routed_setup_margin
  extract_to $out_dir/eco_route.spef
  for {set round 1} {$round <= 3} {incr round} {
    set victims [dict create]
    set over_limit 0
    if {$round >= 2} {
      foreach name [limit_violating_nets $out_dir/eco_victims.limit_violators.rpt] {
        if {[dict exists $::eco_touched_nets $name]} continue
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        dict set victims $name $net
        incr over_limit
      }
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $routed_setup_margin] {
      foreach pin [[$path_end path] pins] {
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net eq ""} continue
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" ||
            [dict exists $::eco_touched_nets [$net getName]]} continue
        dict set victims [$net getName] $net
      }
    }
    puts "eco: round $round, worst setup slack [format %.1f [worst_slack -max]] ps;\
      [dict size $victims] nets of the base routed again first ($over_limit over a slew or capacitance\
      limit, the rest on the paths under $routed_setup_margin ps)"
    if {![dict size $victims]} {
      if {$round == 1} continue
      break
    }
    if {$round == 3} {
      puts "eco: victims left after two rounds; the repair takes them"
      break
    }
    dict for {name net} $victims {
      dict set ::eco_victim_nets $name 1
    }
    dict for {name net} $victims {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set first_nets [dict keys $victims]
    route_first $out_dir/eco2_top.drc.rpt $first_nets
    for {set call 2} {$call <= 4 && [route_violations $out_dir/eco2_top.drc.rpt]} {incr call} {
      # The thirteenth version's calls left one short between a net of the base and a
      # read-back net of the change, three calls in a row; from the third call on, the nets
      # in the violations lose their wires first.
      if {$call >= 3} {
        destroy_violation_wires $out_dir/eco2_top.drc.rpt
      }
      route_first $out_dir/eco2_top.drc.rpt $first_nets
    }
    check_route_violations $out_dir/eco2_top.drc.rpt
    extract_to $out_dir/eco_route.spef
  }
}

set ::eco_victim_nets [dict create]
reroute_victims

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
  reroute_victims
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
set handle [open $out_dir/eco2_top.counts a]
puts $handle "base_nets_rerouted_first [dict size $::eco_victim_nets]"
close $handle
puts "eco: [dict size $::eco_victim_nets] nets of the base routed again first"
