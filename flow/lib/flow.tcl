# Shared steps of the layout flow

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)

set_thread_count $::env(FLOW_THREADS)

# names that match nothing
# A constraint or query whose pattern finds no object stops the run instead of leaving a
# warning behind.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::flow_raw_$query] eq ""} {
    rename $query ::flow_raw_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::flow_raw_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
}

# libraries
proc read_cell_lefs {macro_lefs} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_libraries {macro_lefs macro_libs} {
  read_cell_lefs $macro_lefs
  foreach lib [standard_libraries] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Slow (SS) and fast (FF) corners in one session, for hold repair and the routed stages.
# Setup is judged at slow and hold at both.
proc read_corner_libraries {macro_lefs slow_macro_libs fast_macro_libs} {
  define_corners slow fast
  read_cell_lefs $macro_lefs
  foreach corner {slow fast} kit_corner {SS FF} macro_libs [list $slow_macro_libs $fast_macro_libs] {
    foreach lib [standard_libraries $kit_corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# RVT and LVT at one corner, SS unless FLOW_CORNER names TT or FF
proc standard_libraries {{corner ""}} {
  global platform
  if {$corner eq ""} {
    set corner [flow_corner]
  }
  set found {}
  foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend found {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2201*.lib* \
                            $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2111*.lib*]
    }
  }
  return [lsort -unique $found]
}

proc flow_corner {} {
  if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
    return $::env(FLOW_CORNER)
  }
  return SS
}

proc read_constraints {} {
  global platform
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  # The platform's clock wire value is M5's times 2.7, so clocks are estimated on M5.
  set_wire_rc -clock -layer M5
}

# Scan enable left free from hold repair on, so the shift paths (QN to SI) get their hold
# buffers in the same session. The shift mode's own SDC holds it at 1 in sign-off.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Ports held by case analysis in any mode of the level, with their value in the flow's SDC
proc case_ports {} {
  global level
  set ports {}
  foreach sdc [lsort [glob constraints/$level.*.sdc]] {
    set handle [open $sdc]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> port]} {
        lappend ports [string trim $port]
      }
    }
    close $handle
  }
  if {![llength $ports]} {
    fail "no port under case analysis in constraints/$level.*.sdc"
  }
  return [lsort -unique $ports]
}

# The repair leaves nets under case analysis alone, so their trees are repaired with the
# case taken off and the flow's SDC values put back after.
proc free_case_ports {} {
  foreach port [case_ports] {
    unset_case_analysis [get_ports $port]
  }
}

proc hold_case_ports {} {
  set handle [open $::env(FLOW_SDC)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_case_analysis\s} $line]} {
      uplevel #0 $line
    }
  }
  close $handle
}

# A buffer beside each block pin on a net held by case analysis
# The block's pin limit comes from its own tree, and a top tree that ends a long wire away
# from the pin breaks it once routed.
proc buffer_block_case_pins {cell} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port [case_ports] {
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [llength [$net getITerms]] == 2 &&
          [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$port] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [$inst getName]_${port}_buf -net_name [$inst getName]_${port}
      incr added
    }
  }
  puts "case pins: $added block pin buffers added"
}

# nets of a port's tree through buffers and inverters
proc case_tree_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $found [$net getName]]} continue
      dict set found [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# Trees of the ports under case analysis, repaired alone, with the nets named in extra_nets
# Every other net is held by dont_touch, so the margin reaches these nets only. On the
# top's routed wires the trees read up to 2.5 times their placed slew.
proc repair_case_trees {slew_margin {extra_nets {}}} {
  set tree {}
  foreach port [case_ports] {
    foreach net [case_tree_nets $port] {
      dict set tree [$net getName] 1
    }
  }
  foreach name $extra_nets {
    dict set tree $name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $tree [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  free_case_ports
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  hold_case_ports
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Nets of the pins over their slew or capacitance limit, with the ports under case analysis
# held, so that the trees of those ports are left to repair_case_trees
proc limit_violating_nets {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
      dict set nets [$net getName] 1
    }
  }
  close $handle
  return [dict keys $nets]
}

# worst slew on the trees of the ports under case analysis, at the slow corner
# The limits are read from the violator report, since a pin's own limit is not a property.
proc report_case_nets {stage} {
  global out_dir
  free_case_ports
  set violators $out_dir/$stage.slew_violators.rpt
  report_check_types -max_slew -violators > $violators
  set over_limit [dict create]
  set handle [open $violators]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set over_limit $pin $limit
    }
  }
  close $handle

  set handle [open $out_dir/$stage.case_nets.rpt w]
  foreach port [case_ports] {
    set worst 0.0
    set worst_pin ""
    set pins 0
    set over 0
    foreach net [case_tree_nets $port] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        incr pins
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        set plain [string map {\\ ""} $name]
        if {[dict exists $over_limit $plain]} {
          incr over
          puts $handle [format "over  %-60s %7.1f ps  limit %7.1f ps" $plain $slew [dict get $over_limit $plain]]
        }
      }
    }
    set line [format "%s: %s tree, %d pins, %d over their limit, worst %.1f ps at %s" \
      $stage $port $pins $over $worst $worst_pin]
    puts $line
    puts $handle $line
  }
  close $handle
  hold_case_ports
  return [dict size $over_limit]
}

# Via resistances for extraction
# The technology LEF gives the cuts no resistance, so the platform's figures (setRC.tcl, in
# kohm) are set on the cut layers first. Without them the extracted clock tree at FF read
# 20 to 28 ps faster than sign-off's, which hid hold misses at the top.
proc set_cut_resistances {} {
  global platform
  set tech [ord::get_db_tech]
  set count 0
  set handle [open $platform/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      set layer [$tech findLayer $via]
      if {$layer eq "NULL"} {
        fail "setRC.tcl names the unknown cut layer $via"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  close $handle
  if {!$count} {
    fail "no via resistance found in $platform/setRC.tcl"
  }
}

# extraction to SPEF, read by both timing corners
# The port budgets count from the register nearest the mean clock arrival, which the SDC
# picks when it is read. It is read on the extracted wires, then the SPEF once more, as
# sign-off does. With the SDC read on placed wires the reference came out 40 ps early, and
# the flow read setup 20 ps better than sign-off.
proc extract_to {spef} {
  global platform
  set_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_constraints
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc dont_use_cells {} {
  set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}
}

# stage database and DEF
proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
}

# A stage that extracts leaves the SDC until the SPEF is read. Once the SDC has picked the
# port budgets' reference register on estimated wires, reading the SDC again on extracted
# wires kept a reference 42 ps late at SS.
proc open_stage {stage {constraints 1}} {
  global out_dir
  if {[file exists $out_dir/outline.tcl]} {
    uplevel #0 [list source $out_dir/outline.tcl]
  }
  read_db $out_dir/$stage.odb
  if {$constraints} {
    read_constraints
  }
  dont_use_cells
}

# Tool-specific reports live outside the flow and are sourced when the make include names
# their folder.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# checks
proc fail {message} {
  puts "FLOW-FAIL: $message"
  error $message
}

proc check_constraints {stage} {
  global out_dir
  set report $out_dir/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] \n]
  close $handle

  # Until the chains are stitched, the scan inputs of the swapped flops are open, and the
  # scan outputs that a lane's abstract drives have no arc because the lane ties them low.
  # These are the only endpoints left out of the check.
  set open_scan_inputs 0
  set unread_inputs 0
  set gaps {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)/SI$} $line -> flop] && [is_open_scan_input $flop]} {
      incr open_scan_inputs
    } elseif {[regexp {^\s*(scan_out\[\d+\])$} $line -> port] && [is_block_scan_output $port]} {
      incr open_scan_inputs
    } elseif {[regexp {^\s*(\S+)$} $line -> port] && [is_unread_input $port]} {
      incr unread_inputs
    } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] && $line ne ""} {
      lappend gaps $line
    }
  }
  set unconstrained [regexp -all -line {^\s+\S+$} [join $gaps \n]]
  if {$open_scan_inputs} {
    puts "$stage: $open_scan_inputs scan inputs and outputs are open until the chains are stitched"
  }
  if {$unread_inputs} {
    puts "$stage: $unread_inputs input ports that nothing reads are listed as endpoints and left out"
  }
  if {[llength $gaps]} {
    puts [join $gaps \n]
    fail "$stage: constraints leave gaps ($unconstrained pins listed), see $report"
  }
}

# Follows the port's net back through repair buffers to its driver.
proc is_block_scan_output {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { return 0 }
  set net [$bterm getNet]
  for {set hop 0} {$hop < 20 && $net ne "NULL"} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Behind the tree, input delays taken from a reference pin make an input port that drives
# nothing show up as an unconstrained endpoint.
proc is_unread_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || ![llength [$net getITerms]]}]
}

proc is_open_scan_input {flop} {
  set inst [[ord::get_db_block] findInst $flop]
  if {$inst eq "NULL"} { return 0 }
  set pin [$inst findITerm SI]
  return [expr {$pin ne "NULL" && [$pin getNet] eq "NULL"}]
}

# Every macro is fixed, inside the die, in one of its allowed orientations and clear of
# the others.
proc check_macros {allowed} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    if {![inside_die $corners]} {
      fail "macro $name lies outside the die outline"
    }
    set orient [$inst getOrient]
    set wanted [dict get $allowed [$master getName]]
    if {$orient ni $wanted} {
      fail "macro $name is $orient, allowed: $wanted"
    }
    foreach {other other_box} $boxes {
      lassign $other_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
  foreach {name corners} $boxes {
    check_pin_edge $name $corners $boxes
  }
  puts "macros: [expr {[llength $boxes] / 2}] checked"
}

# The SRAM macros have every pin on their west edge in R0 (east edge in MY). That edge must
# face at least 4 um of free core, not the die edge or the back of another macro.
proc check_pin_edge {name corners boxes} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {![string match fakeram* [[$inst getMaster] getName]]} return
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clearance [expr {4 * $dbu}]
  lassign $corners x0 y0 x1 y1
  set die [$block getDieArea]
  if {[$inst getOrient] eq "MY"} {
    set reach [list $x1 [expr {$x1 + $clearance}]]
    set open [expr {[$die xMax] - $x1 >= $clearance}]
  } else {
    set reach [list [expr {$x0 - $clearance}] $x0]
    set open [expr {$x0 - [$die xMin] >= $clearance}]
  }
  if {!$open} {
    fail "macro $name has its pins against the die edge"
  }
  lassign $reach reach0 reach1
  foreach {other other_box} $boxes {
    if {$other eq $name} continue
    lassign $other_box ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0 && $ox0 < $reach1 && $ox1 > $reach0} {
      fail "macro $name has its pins within 4 um of $other"
    }
  }
}

# A box lies inside the die polygon when its four corners do (the outlines here are
# rectilinear and convex at every notch corner that a macro could reach).
proc inside_die {corners} {
  set polygon [die_polygon]
  if {![llength $polygon]} { return 1 }
  lassign $corners x0 y0 x1 y1
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    if {![point_in_polygon $x $y $polygon]} { return 0 }
  }
  return 1
}

proc die_polygon {} {
  global die_outline
  if {![info exists die_outline]} { return {} }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value $die_outline { expr {round($value * $dbu)} }]
}

# Points on the boundary count as inside.
proc point_in_polygon {x y polygon} {
  set count [expr {[llength $polygon] / 2}]
  set inside 0
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lrange $polygon [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $polygon [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {$xi == $xj && $x == $xi && $y >= min($yi, $yj) && $y <= max($yi, $yj)} { return 1 }
    if {$yi == $yj && $y == $yi && $x >= min($xi, $xj) && $x <= max($xi, $xj)} { return 1 }
    if {($yi > $y) != ($yj > $y)} {
      set cross [expr {double($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi}]
      if {$x < $cross} { set inside [expr {!$inside}] }
    }
  }
  return $inside
}

# Violations left by the detailed router, counted from its report
# The router stops once its count of violations no longer falls, and a second call goes on
# from its wires. One top build closed its last 113 so.
proc route_violations {report} {
  if {![file exists $report]} {
    fail "route: no violation report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  if {$count} {
    puts "route: $count violations after the first call, routing again"
  }
  return $count
}

proc check_route_violations {report} {
  global out_dir
  if {![file exists $report]} {
    fail "route: no violation report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  set figures [open $out_dir/route.figures w]
  puts $figures "violations $count"
  close $figures
  if {$count} {
    fail "route: $count violations left, see $report"
  }
  puts "route: no violations left"
}

# Every supply pin of every instance is on a net, and the grid of each net is joined.
proc check_supply {stage} {
  global out_dir
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$loose} {
    fail "$stage: $loose supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out_dir/$stage.$net.grid.rpt} message]} {
      fail "$stage: grid of $net is not joined: $message"
    }
  }
}

# timing at the SS corner, and hold at FF once both corners are loaded
proc report_stage_timing {stage} {
  global out_dir
  set report $out_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_tns -digits 1 >> $report
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  puts [format "%s: worst setup slack %.1f ps, total negative %.1f ps; worst hold slack %.1f ps, total negative %.1f ps" \
    $stage $wns $tns $hold_wns $hold_tns]
  set handle [open $out_dir/$stage.figures w]
  puts $handle [format "wns_ps %.1f\ntns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f\ncells %d\nutilization %.3f" \
    $wns $tns $hold_wns $hold_tns [llength [[ord::get_db_block] getInsts]] [core_utilization]]
  close $handle
  return $wns
}

# standard-cell area over the core less the macros
proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [expr {[[$block getCoreArea] area] / double($dbu) / $dbu}]
  if {[info exists ::core_outline_area]} { set core $::core_outline_area }
  return [expr {$cells / ($core - $macros)}]
}
