# Floorplan, pin, layer and scan checks of a laid-out level, read from its DEF

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set checks $::env(CHECK_ONLY)
set flow_dir [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7

set failures 0

proc report {check passed detail} {
  global failures
  if {$passed} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Reads a flow setting such as `set signal_layers M2-M6` from a level's setup.
proc flow_setting {file name} {
  if {![file exists $file]} {
    error "no file $file"
  }
  if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)\\s*$" [read_text $file] -> value]} {
    error "$file sets no $name"
  }
  return $value
}

# layout
foreach path [concat $def_file $::env(CHECK_LEFS)] {
  if {![file exists $path]} {
    puts "FAIL load: no file $path"
    exit 1
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  puts "FAIL load: $def_file: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL load: $def_file does not hold $level"
  exit 1
}
set die [$block getDieArea]
set def_text [read_text $def_file]

proc is_physical {master} {
  return [expr {[string match TAPCELL* [$master getName]] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc macros {} {
  return [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The die outline as a list of x y pairs, from the DEF's DIEAREA (two corners or a polygon).
proc die_outline {} {
  global def_text
  if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $def_text -> points]} {
    error "no DIEAREA"
  }
  set outline [regexp -all -inline {\-?\d+} $points]
  if {[llength $outline] == 4} {
    lassign $outline x0 y0 x1 y1
    set outline [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
  }
  return $outline
}

# The area of standard cells, without taps and end caps, over the core less the macros
proc cell_utilization {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  # Rows are cut where a macro stands, so the core is the box around the rows and macros.
  set core_box [$block getCoreArea]
  lassign [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] x0 y0 x1 y1
  foreach inst [macros] {
    lassign [box_of $inst] mx0 my0 mx1 my1
    set x0 [expr {min($x0, $mx0)}]
    set y0 [expr {min($y0, $my0)}]
    set x1 [expr {max($x1, $mx1)}]
    set y1 [expr {max($y1, $my1)}]
  }
  set core [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  if {$core <= $macro_area} {
    error "core area $core um2 is not larger than the macros' $macro_area um2"
  }
  return [list [expr {100.0 * $cells / ($core - $macro_area)}] $cells $core $macro_area]
}

# starting utilization
# The flow sizes the lane's core from the scan-inserted cell area, so the floorplan DEF must
# come out at the specification's 46% within half a point.
proc check_start_utilization {} {
  if {[catch {cell_utilization} result]} {
    report start_utilization 0 $result
    return
  }
  lassign $result percent cells core macro_area
  set target 46.0
  report start_utilization [expr {abs($percent - $target) <= 0.5}] \
    [format "%.2f%% (%.1f um2 of cells over %.1f um2 of core less %.1f um2 of macros), target %.1f%% +- 0.5" \
      $percent $cells $core $macro_area $target]
}

proc check_placed_utilization {} {
  if {[catch {cell_utilization} result]} {
    report placed_utilization 0 $result
    return
  }
  lassign $result percent cells
  puts [format "INFO placed_utilization: %.2f%% (%.1f um2 of cells, taps left out)" $percent $cells]
}

# lane channels
# The four lanes form a 2 x 2 array. Each gap between neighbours must lie within 0 and 12 um.
proc check_channels {} {
  set lanes [lmap inst [macros] { expr {[[$inst getMaster] getName] eq "bgs_lane" ? $inst : [continue]} }]
  if {[llength $lanes] != 4} {
    report channels 0 "expected four lanes, found [llength $lanes]"
    return
  }
  set limit 12.0
  set by_x [lsort -real -index 1 [lmap inst $lanes { list $inst [lindex [box_of $inst] 0] }]]
  set by_y [lsort -real -index 1 [lmap inst $lanes { list $inst [lindex [box_of $inst] 1] }]]
  set west [lmap pair [lrange $by_x 0 1] { lindex $pair 0 }]
  set lower [lmap pair [lrange $by_y 0 1] { lindex $pair 0 }]
  set gaps {}
  foreach inst $lanes {
    lassign [box_of $inst] x0 y0 x1 y1
    foreach other $lanes {
      if {$other eq $inst} continue
      lassign [box_of $other] ox0 oy0 ox1 oy1
      set same_row [expr {($inst in $lower) == ($other in $lower)}]
      set same_column [expr {($inst in $west) == ($other in $west)}]
      if {$same_row && !$same_column && $inst in $west} {
        lappend gaps [list "[$inst getName] to [$other getName]" [microns [expr {$ox0 - $x1}]]]
      } elseif {$same_column && !$same_row && $inst in $lower} {
        lappend gaps [list "[$inst getName] to [$other getName]" [microns [expr {$oy0 - $y1}]]]
      }
    }
  }
  set passed [expr {[llength $gaps] == 4}]
  set text {}
  foreach gap $gaps {
    lassign $gap pair width
    if {$width < 0 || $width > $limit} { set passed 0 }
    lappend text [format "%s %.2f um" $pair $width]
  }
  report channels $passed "[join $text {, }] (limit $limit um)"
}

# SLVT share
proc check_slvt {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    incr total
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  if {!$total} {
    report slvt 0 "no standard cells"
    return
  }
  set share [expr {100.0 * $slvt / $total}]
  report slvt [expr {$share <= 35.0}] [format "%d of %d cells SLVT (%.1f%%), limit 35%%" $slvt $total $share]
}

# macro orientation
# A line-buffer macro has every signal pin on one edge, which must face the core's middle.
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {!$count} { return none }
  lassign [box_of $inst] x0 y0 x1 y1
  return [expr {$sum / $count > ($x0 + $x1) / 2.0 ? "east" : "west"}]
}

proc check_orientation {} {
  global level die
  set wrong {}
  set count 0
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set lanes [lmap inst [macros] { expr {[[$inst getMaster] getName] eq "bgs_lane" ? $inst : [continue]} }]
  set lane_middle_y [expr {[llength $lanes] ? [tcl::mathop::+ {*}[lmap inst $lanes { lindex [box_of $inst] 3 }]] / double([llength $lanes]) : 0}]
  foreach inst [macros] {
    incr count
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$level eq "bgs_lane"} {
      set west [expr {($x0 + $x1) / 2.0 < $middle_x}]
      set wanted [expr {$west ? "MY" : "R0"}]
      set inward [expr {$west ? "east" : "west"}]
      if {$orient ne $wanted} {
        lappend wrong "[$inst getName] $orient in the [expr {$west ? "west" : "east"}] column, wanted $wanted"
      } elseif {[pin_side $inst] ne $inward} {
        lappend wrong "[$inst getName] has its pins on the [pin_side $inst] edge"
      }
    } elseif {$master eq "bgs_lane"} {
      set lower [expr {$y1 <= $lane_middle_y}]
      set wanted [expr {$lower ? "MX" : "R0"}]
      if {$orient ne $wanted} {
        lappend wrong "[$inst getName] $orient in the [expr {$lower ? "lower" : "upper"}] row, wanted $wanted"
      }
    } elseif {$orient ni {R0 MY}} {
      lappend wrong "[$inst getName] ($master) is $orient, wanted R0 or MY"
    }
  }
  if {!$count} {
    report orientation 0 "no macros found"
    return
  }
  report orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : "$count macros as required"}]
}

# macro keep-outs
# The flow keeps taps and end caps out of a halo around every macro and leaves the macro's
# own box to the macro alone. Both are checked against the halo that the floorplan sets.
proc check_halo {} {
  global flow_dir level
  set script $flow_dir/$level/floorplan.tcl
  if {![file exists $script] ||
      ![regexp {\-halo_width_x\s+([\d.]+)\s+\-halo_width_y\s+([\d.]+)} [read_text $script] -> halo_x halo_y]} {
    report halo 0 "no tap halo found in $script"
    return
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach_x [expr {round($halo_x * $dbu)}]
  set reach_y [expr {round($halo_y * $dbu)}]
  set boxes [lmap inst [macros] { list [$inst getName] [box_of $inst] }]
  if {![llength $boxes]} {
    report halo 0 "no macros found"
    return
  }
  set inside {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach entry $boxes {
      lassign $entry name box
      lassign $box mx0 my0 mx1 my1
      if {[is_physical $master]} {
        set hit [expr {$x0 < $mx1 + $reach_x && $x1 > $mx0 - $reach_x && $y0 < $my1 + $reach_y && $y1 > $my0 - $reach_y}]
      } else {
        set hit [expr {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0}]
      }
      if {$hit} {
        lappend inside "[$inst getName] in the keep-out of $name"
        break
      }
    }
  }
  report halo [expr {![llength $inside]}] [expr {[llength $inside] ?
    "[llength $inside] cells: [join [lrange $inside 0 4] {; }]" :
    "[llength $boxes] macros clear, taps $halo_x x $halo_y um away"}]
}

# pin sides
proc pin_boxes {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return $boxes
}

# The edge that a pin touches: south, north, west, east, notch (the L's inner vertical edge)
# or none.
proc pin_edge {box outline} {
  lassign $box x0 y0 x1 y1
  set xs [lsort -integer -unique [lmap {x y} $outline { set x }]]
  set ys [lsort -integer -unique [lmap {x y} $outline { set y }]]
  set die_x0 [lindex $xs 0]
  set die_x1 [lindex $xs end]
  set die_y0 [lindex $ys 0]
  set die_y1 [lindex $ys end]
  if {$y0 == $die_y0} { return south }
  if {$x0 == $die_x0} { return west }
  if {$y1 == $die_y1} { return north }
  if {$x1 == $die_x1} { return east }
  if {[llength $xs] == 3 && [llength $ys] == 3} {
    set notch_x [lindex $xs 1]
    set notch_y [lindex $ys 1]
    # The flow stops the result pins 0.1 um short of the notch edge, because a pin right on
    # it breaks the router's end-of-line spacing to the empty notch. A shape that ends within
    # 0.2 um of the edge therefore counts as on it.
    set reach [expr {round(0.2 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$x0 <= $notch_x && $x1 >= $notch_x - $reach && $y0 >= $notch_y} { return notch }
    if {$y1 == $notch_y && $x0 >= $notch_x} { return short_north }
  }
  return none
}

proc check_pins {} {
  global level
  set outline [die_outline]
  set xs [lsort -integer -unique [lmap {x y} $outline { set x }]]
  set notch_x [expr {[llength $xs] == 3 ? [lindex $xs 1] : [lindex $xs end]}]
  if {$level eq "bgs_top" && [llength $xs] != 3} {
    report pins 0 "the top's outline is not an L: $outline"
    return
  }
  set wrong {}
  set checked 0
  set unruled {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes [pin_boxes $bterm]
    if {![llength $boxes]} {
      lappend wrong "$name is not placed"
      continue
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set edge [pin_edge [lindex $boxes 0] $outline]
    set short_arm [expr {$x0 >= $notch_x}]
    if {$level eq "bgs_lane"} {
      set rule "north edge"
      set ok [expr {$edge eq "north"}]
    } elseif {[string match axi_* $name]} {
      set rule "south edge of the short arm"
      set ok [expr {$edge eq "south" && $short_arm}]
    } elseif {$name in {clk rst_n}} {
      set rule "south edge"
      set ok [expr {$edge eq "south"}]
    } elseif {[string match pix* $name]} {
      set rule "west edge"
      set ok [expr {$edge eq "west"}]
    } elseif {[string match res_* $name]} {
      set rule "notch edge"
      set ok [expr {$edge eq "notch"}]
    } elseif {[string match ahb_* $name] || $name in {hclk hresetn}} {
      set rule "north edge of the tall arm"
      set ok [expr {$edge eq "north" && !$short_arm}]
    } else {
      lappend unruled $name
      continue
    }
    incr checked
    if {!$ok} {
      lappend wrong "$name on the $edge edge, wanted $rule"
    }
  }
  set detail [expr {[llength $wrong] ? "[llength $wrong] pins: [join [lrange $wrong 0 9] {; }]" : "$checked pins on their edges"}]
  if {[llength $unruled]} {
    append detail ", [llength $unruled] with no rule ([join [lrange [lsort -dictionary $unruled] 0 5] { }][expr {[llength $unruled] > 6 ? " ..." : ""}])"
  }
  report pins [expr {$checked && ![llength $wrong]}] $detail
}

# routing layers
# The flow's signal layers, every pin shape and, once the DEF holds wires, every routed
# segment must stay within M1 to the level's top layer.
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "unknown layer $name"
  }
  return $number
}

proc check_layers {} {
  global level flow_dir def_text
  set top_layer [expr {$level eq "bgs_lane" ? 6 : 7}]
  set setup [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "$flow_dir/$level/setup.tcl"}]
  set wrong {}
  if {[catch {flow_setting $setup signal_layers} range] || ![regexp {^(M\d+)-(M\d+)$} $range -> low high]} {
    report layers 0 "no signal layer range in $setup"
    return
  }
  if {[layer_number $low] < 1 || [layer_number $high] > $top_layer} {
    lappend wrong "flow routes signals on $range"
  }

  set pins 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach box [pin_boxes $bterm] {
      incr pins
      if {[layer_number [lindex $box 4]] > $top_layer} {
        lappend wrong "pin [$bterm getName] on [lindex $box 4]"
      }
    }
  }

  # Wires are read from the DEF's NETS section, which holds no SPECIALNETS.
  set segments 0
  set nets_start [string first "\nNETS " $def_text]
  if {$nets_start >= 0} {
    set nets_end [string first "\nEND NETS" $def_text $nets_start]
    set nets [string range $def_text $nets_start $nets_end]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $nets] {
      incr segments
      if {[catch {layer_number $layer} number] || $number > $top_layer} {
        lappend wrong "wire on $layer"
      }
    }
  }
  set wires [expr {$segments ? "$segments wire segments" : "no wires (not routed yet)"}]
  report layers [expr {![llength $wrong]}] [expr {[llength $wrong] ?
    "[llength $wrong] over M$top_layer: [join [lrange [lsort -unique $wrong] 0 9] {; }]" :
    "settings $range, $pins pin shapes, $wires, all within M1 to M$top_layer"}]
}

# scan chains
# A chain runs from scan_in[k] through SI and Q or QN of each scan flop, past buffers and
# inverters, to a scan_out port. At the top a lane's chain k goes in at its scan_in[k] pin
# and comes out at its scan_out[k] pin.
proc scan_targets {net} {
  set targets {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend targets [list block $inst $index]
      } elseif {![$master isBlock]} {
        set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        if {[llength $inputs] == 1 && [llength $outputs] == 1} {
          lappend queue [[lindex $outputs 0] getNet]
        }
      }
    }
  }
  return $targets
}

proc flop_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc check_scan {} {
  global level
  set block [ord::get_db_block]
  set wanted [expr {$level eq "bgs_lane" ? 4 : 22}]
  set flops [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set open [llength [lmap inst $flops { expr {[[$inst findITerm SI] getNet] eq "NULL" ? $inst : [continue]} }]]
  if {[llength $flops] && $open == [llength $flops]} {
    report scan 0 "not stitched yet: every one of [llength $flops] scan flops has SI open, 0 of $wanted chains"
    return
  }
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_in\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  set on_chain [dict create]
  set problems {}
  set complete 0
  foreach port $inputs {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set ended 0
    for {set step 0} {$step <= [llength $flops] + 64} {incr step} {
      set targets [scan_targets $net]
      if {[llength $targets] != 1} {
        lappend problems "$port breaks after $length flops ([llength $targets] next stops)"
        break
      }
      set target [lindex $targets 0]
      if {[lindex $target 0] eq "port"} {
        set ended 1
        break
      }
      if {[lindex $target 0] eq "block"} {
        lassign $target kind inst index
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        continue
      }
      set inst [lindex $target 1]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "[$inst getName] on $port and [dict get $on_chain [$inst getName]]"
        break
      }
      dict set on_chain [$inst getName] $port
      incr length
      set net [flop_output $inst]
    }
    incr complete $ended
  }
  set missing [expr {[llength $flops] - [dict size $on_chain]}]
  if {$missing} {
    lappend problems "$missing scan flops on no chain"
  }
  if {$complete != $wanted} {
    lappend problems "$complete chains from scan_in to scan_out, wanted $wanted"
  }
  report scan [expr {![llength $problems]}] [expr {[llength $problems] ?
    [join [lrange $problems 0 9] {; }] :
    "$complete chains hold all [llength $flops] scan flops"}]
}

foreach check $checks {
  if {[info commands check_$check] eq ""} {
    report $check 0 "no such check"
    continue
  }
  if {[catch {check_$check} message]} {
    report $check 0 "could not run: $message"
  }
}
exit [expr {$failures ? 1 : 0}]
