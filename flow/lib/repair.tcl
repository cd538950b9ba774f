# Repair on the routed database
# Setup, hold and slew are judged on extracted wires, as sign-off judges them, and only what
# misses is repaired: setup and hold paths, the trees of the ports under case analysis and
# the nets over a slew or capacitance limit. Other nets are held, since a repair of every
# net here rebuilt thousands. The new and changed cells are legalized with every other cell
# locked, the nets on their pins are routed again, and the rest of the routing stays.
# the nets on an instance's signal pins, in pin order
proc instance_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend nets [[$iterm getMTerm] getName] [$net getName]
  }
  return $nets
}

# Wires of the signal nets named in a router violation report
proc destroy_violation_wires {report} {
  set handle [open $report]
  set names [dict create]
  foreach {match name} [regexp -all -inline -line {net:(\S+)} [read $handle]] {
    dict set names $name 1
  }
  close $handle
  set block [ord::get_db_block]
  set count 0
  dict for {name flag} $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "routed: [dict size $names] nets in router violations, $count unrouted"
}

proc repair_routed {setup_margin hold_margin slew_margin filler_cells} {
  global out_dir
  set setup [worst_slack -max]
  free_scan_enable
  set hold [worst_slack -min]
  hold_scan_enable
  free_case_ports
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  hold_case_ports
  puts [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance violations" \
    $setup $hold $slews $caps]
  if {$setup >= 0 && $hold >= $hold_margin && !$slews && !$caps} {
    puts "routed: nothing to repair"
    return 0
  }

  # cells as routed
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus] [instance_nets $inst]]
  }

  # repair
  # Nets over a limit are repaired with the case trees, and the rest stay held. Repairing
  # every net here rebuilt thousands of cells (run 006); the stages before leave a few.
  set violating [limit_violating_nets $out_dir/repair.limit_violators.rpt]
  puts "routed: [llength $violating] nets over a slew or capacitance limit outside the case trees"
  global_route -start_incremental
  repair_case_trees $slew_margin $violating
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  free_scan_enable
  repair_timing -hold -hold_margin $hold_margin
  hold_scan_enable

  # legalize the new and changed cells alone
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  set rewired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status nets
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        set now [instance_nets $inst]
        if {$nets ne $now} {
          dict for {pin net} $now {
            if {![dict exists $nets $pin] || [dict get $nets $pin] ne $net} {
              dict set rewired $net 1
              if {[dict exists $nets $pin]} { dict set rewired [dict get $nets $pin] 1 }
            }
          }
        }
        if {$status ne "LOCKED" && $status ne "FIRM"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst $status
        }
        continue
      }
    }
    lappend changed $inst
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }

  # nets on the pins of new and changed cells, and nets whose pins changed
  set nets $rewired
  foreach inst $changed {
    foreach {pin net} [instance_nets $inst] {
      dict set nets $net 1
    }
  }
  dict for {name flag} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "routed: [llength $changed] cells added or changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  # A second call goes on from the first one's wires. Where that leaves violations too (the
  # eco2 top of run 012: 12 in the crossing of the channels between the lanes), the nets in
  # them lose their wires for a third.
  detailed_route -output_drc $out_dir/repair.drc.rpt -verbose 1
  for {set call 2} {$call <= 3 && [route_violations $out_dir/repair.drc.rpt]} {incr call} {
    if {$call == 3} {
      destroy_violation_wires $out_dir/repair.drc.rpt
    }
    detailed_route -output_drc $out_dir/repair.drc.rpt -verbose 1
  }
  check_route_violations $out_dir/repair.drc.rpt

  # filler
  unset_dont_use $filler_cells
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  return [llength $changed]
}
