# ECO 2 steps shared by the lane and the top script

source flow/lib/scan_stitch.tcl

set eco_new_insts {}
set eco_removed_insts {}
set eco_copy_cache [dict create]
set eco_touched_nets [dict create]

set eco_old_locations [dict create]

# Locations of the unchanged cells before the change, to count any that moved.
proc remember_locations {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set ::eco_old_locations [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
  }
}

proc find_register {base index suffix} {
  set name "${base}\\\[${index}\\\]${suffix}"
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "eco: no register $name"
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched_nets [$net getName] $net
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc new_inst {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    fail "eco: instance $name exists already"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_new_insts $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "eco: net $name exists already"
  }
  touch $net
  return $net
}

# One new gate: inputs as {pin net ...}, output Y on a new net, which is returned.
proc eco_gate {master_name name inputs x y} {
  set inst [new_inst $master_name eco2_$name $x $y]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [new_net eco2_${name}_y]
  [$inst findITerm Y] connect $output
  return $output
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [$inst findITerm CLK] ne "NULL"}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# The logic in front of a register's D, back to registers and ports.
proc d_cone {register} {
  set cone [dict create]
  set frontier [list [[$register findITerm D] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getBTerms]]} continue
      set driver [net_driver_inst $net]
      if {$driver eq "" || [is_register $driver] || [dict exists $cone [$driver getName]]} continue
      dict set cone [$driver getName] $driver
      foreach iterm [input_iterms $driver] {
        lappend next [$iterm getNet]
      }
    }
    set frontier $next
  }
  return $cone
}

# Gives target the D logic of reference with some inputs exchanged. substitutions maps the
# names of nets that the reference's logic reads to the nets that the copy reads instead,
# the reference's own output among them. Every gate between those nets and the reference's
# D is copied, the rest is shared. A gate that does not read the reference's own output is
# copied once for each cache key, so registers that take the same bit share it; with an
# empty key it is copied for each call. Gates that read the reference's own output, and
# unshared copies, go to location when one is given. Returns the net that the copy drives.
proc copy_d_logic {reference substitutions tag cache_key {location ""}} {
  set own [[[$reference findITerm QN] getNet] getName]
  set cone [d_cone $reference]

  # gates that read a substituted net, and whether they read the reference's own output
  set depends [dict create]
  set frontier {}
  foreach name [dict keys $substitutions] {
    lappend frontier [list [[ord::get_db_block] findNet $name] [expr {$name eq $own}]]
  }
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net from_own
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set name [$load getName]
        if {![dict exists $cone $name]} continue
        if {[dict exists $depends $name] && ([dict get $depends $name] || !$from_own)} continue
        dict set depends $name $from_own
        foreach output [output_nets $load] {
          lappend next [list $output $from_own]
        }
      }
    }
    set frontier $next
  }
  if {![dict size $depends]} {
    fail "eco: nothing in front of [$reference getName]/D reads the exchanged nets"
  }

  set map $substitutions
  set copies {}
  dict for {name from_own} $depends {
    set gate [dict get $cone $name]
    set key $cache_key:$name
    set shared [expr {!$from_own && $cache_key ne ""}]
    if {$shared && [dict exists $::eco_copy_cache $key]} {
      foreach {net_name copy_net} [dict get $::eco_copy_cache $key] {
        dict set map $net_name $copy_net
      }
      continue
    }
    lassign [$gate getLocation] x y
    if {($from_own || !$shared) && $location ne ""} {
      lassign $location x y
    }
    set copy [new_inst [[$gate getMaster] getName] eco2_${tag}_[string map {\\ ""} $name] $x $y]
    set outputs {}
    foreach net [output_nets $gate] {
      set copy_net [new_net eco2_${tag}_[string map {\\ ""} [$net getName]]]
      dict set map [$net getName] $copy_net
      lappend outputs [$net getName] $copy_net
    }
    if {$shared} {
      dict set ::eco_copy_cache $key $outputs
    }
    lappend copies $gate $copy
  }
  foreach {gate copy} $copies {
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set target [expr {[dict exists $map [$net getName]] ? [dict get $map [$net getName]] : $net}]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $target
      touch $target
    }
  }
  set d_net [[$reference findITerm D] getNet]
  return [dict get $map [$d_net getName]]
}

# A new register with the D logic of reference, reading new_port where the reference reads
# ref_port. The copied gate next to the port is placed at the new port's pin.
proc copy_register {reference name ref_port new_port} {
  set block [ord::get_db_block]
  set new_bterm [$block findBTerm $new_port]
  if {$new_bterm eq "NULL"} {
    fail "eco: no port $new_port"
  }
  set new_port_net [$new_bterm getNet]
  if {$new_port_net eq "NULL"} {
    set new_port_net [odb::dbNet_create $block $new_port]
    $new_bterm connect $new_port_net
  }
  touch $new_port_net

  lassign [$reference getLocation] x y
  set flop [new_inst [[$reference getMaster] getName] $name $x $y]
  set tag [string map {\\ "" [ _ ] "" . _ $ ""} $new_port]
  set output [new_net eco2_$tag]
  [$flop findITerm QN] connect $output
  set substitutions [dict create [[[$reference findITerm QN] getNet] getName] $output \
    [[[$block findBTerm $ref_port] getNet] getName] $new_port_net]
  set first [llength $::eco_new_insts]
  [$flop findITerm D] connect [copy_d_logic $reference $substitutions $tag ""]
  foreach inst [lrange $::eco_new_insts $first end] {
    foreach iterm [input_iterms $inst] {
      if {[$iterm getNet] eq $new_port_net} {
        lassign [$new_bterm getFirstPinLocation] found pin_x pin_y
        $inst setLocation $pin_x $pin_y
      }
    }
  }
  puts "eco: [$flop getName] takes the D logic of [$reference getName], reading $new_port"
  return $flop
}

# Removes gates left without a load, back from net.
proc remove_unloaded_logic {net} {
  set removed 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getBTerms]]} continue
      set loaded 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set loaded 1 }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$loaded || $driver eq "" || [is_register $driver]} continue
      foreach iterm [input_iterms $driver] {
        lappend next [$iterm getNet]
        touch [$iterm getNet]
      }
      dict unset ::eco_touched_nets [$net getName]
      lappend ::eco_removed_insts [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set frontier $next
  }
  return $removed
}

# Points the logic that a set of registers reads from source_nets at replacement_nets.
# Gates of that logic whose outputs also reach other logic are copied first, so the other
# logic keeps reading the sources.
proc redirect_cone {source_nets replacement_nets sink_registers} {
  set sinks [dict create]
  foreach inst $sink_registers {
    dict set sinks [$inst getName] 1
  }

  # the sinks' logic, back to registers and ports
  set cone [dict create]
  set frontier [lmap inst $sink_registers { [$inst findITerm D] getNet }]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set driver [net_driver_inst $net]
      if {$driver eq "" || [is_register $driver] || [dict exists $cone [$driver getName]]} continue
      dict set cone [$driver getName] $driver
      foreach iterm [input_iterms $driver] {
        lappend next [$iterm getNet]
      }
    }
    set frontier $next
  }

  # the part of it that depends on the sources
  set dependent [dict create]
  set frontier $source_nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![dict exists $cone [$load getName]] || [dict exists $dependent [$load getName]]} continue
        dict set dependent [$load getName] $load
        lappend next {*}[output_nets $load]
      }
    }
    set frontier $next
  }

  # gates whose outputs reach only the sinks
  set private $dependent
  set changed 1
  while {$changed} {
    set changed 0
    dict for {gate_name gate} $private {
      set keep 1
      foreach net [output_nets $gate] {
        if {[llength [$net getBTerms]]} { set keep 0 }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set load_name [$load getName]
          if {[dict exists $sinks $load_name] && [[$iterm getMTerm] getName] eq "D"} continue
          if {[dict exists $private $load_name]} continue
          set keep 0
        }
      }
      if {!$keep} {
        dict unset private $gate_name
        set changed 1
      }
    }
  }

  # copies of the shared gates
  set map [dict create]
  foreach source $source_nets replacement $replacement_nets {
    dict set map [$source getName] $replacement
  }
  set readers {}
  set copied 0
  dict for {gate_name gate} $dependent {
    if {[dict exists $private $gate_name]} {
      lappend readers $gate
      continue
    }
    lassign [$gate getLocation] x y
    set copy [new_inst [[$gate getMaster] getName] eco2_scale_[string map {\\ ""} $gate_name] $x $y]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set copy_net [new_net eco2_scale_[string map {\\ ""} [$net getName]]]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
        dict set map [$net getName] $copy_net
      } else {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        touch $net
      }
    }
    lappend readers $copy
    incr copied
  }

  # every reader inside the table takes the clamp and the copies
  set rewired 0
  foreach gate $readers {
    foreach iterm [input_iterms $gate] {
      set net [$iterm getNet]
      if {[dict exists $map [$net getName]]} {
        reconnect $iterm [dict get $map [$net getName]]
        incr rewired
      }
    }
  }
  return [dict create rewired $rewired copied $copied dependent [dict size $dependent]]
}

# chain table rows: {chain position instance inverted}
proc read_chain_table {file} {
  set handle [open $file]
  set rows {}
  foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lappend rows [split $line \t]
  }
  close $handle
  if {![llength $rows]} {
    fail "eco: chain table $file is empty"
  }
  return $rows
}

# The new flops go into the chain behind the chain flop nearest to them. The flop's QN
# feeds the first of them and the last feeds the flop that followed, so the chain grows by
# their number, and with an even number the inversion behind them stays as it was.
proc insert_into_chain {rows flops} {
  set block [ord::get_db_block]
  lassign [centre_of $flops] x y
  set best ""
  set best_distance 0
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [lindex $rows $index] chain position name
    lassign [lindex $rows [expr {$index + 1}]] next_chain next_position next_name
    if {$next_chain ne $chain} continue
    set inst [$block findInst $name]
    set next_inst [$block findInst $next_name]
    if {$inst eq "NULL" || $next_inst eq "NULL"} continue
    lassign [inst_centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "eco: no chain flop with a flop behind it"
  }
  lassign [lindex $rows $best] chain position name
  set before [$block findInst $name]
  set after [$block findInst [lindex [lindex $rows [expr {$best + 1}]] 2]]
  set scan_enable [[$before findITerm SE] getNet]
  set net [[$before findITerm QN] getNet]
  foreach flop $flops {
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $net
    touch $net
    touch $scan_enable
    set net [[$flop findITerm QN] getNet]
  }
  reconnect [$after findITerm SI] $net
  puts "eco: [llength $flops] flops join chain $chain behind [$before getName]"

  # the table, renumbered behind the insertion
  set new_rows [lrange $rows 0 $best]
  foreach flop $flops {
    lappend new_rows [list $chain 0 [$flop getName] 0]
  }
  lappend new_rows {*}[lrange $rows [expr {$best + 1}] end]
  set numbered {}
  set last_chain ""
  foreach row $new_rows {
    lassign $row row_chain row_position row_name
    if {$row_chain ne $last_chain} {
      set position 0
      set last_chain $row_chain
    }
    lappend numbered [list $row_chain $position $row_name [expr {$position % 2}]]
    incr position
  }
  return $numbered
}

# The flop joins the nearest leaf net that reaches the clock port through buffers alone,
# so it is clocked with its neighbours and never behind a clock gate.
proc join_clock_leaf {flop clock} {
  set block [ord::get_db_block]
  lassign [inst_centre $flop] x y
  set roots [dict create]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [$inst findITerm SI] eq "NULL" || $inst eq $flop} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $roots $name]} {
      dict set roots $name [buffered_root $net]
    }
    if {[dict get $roots $name] ne $clock} continue
    lassign [inst_centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "eco: no leaf of $clock for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  touch $best
  puts "eco: [$flop getName] on leaf [$best getName], [format %.1f [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] um away"
}

# New cells are legalized with every other cell locked.
proc legalize_new_cells {} {
  set locked {}
  set new [dict create]
  foreach inst $::eco_new_insts {
    dict set new [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $::eco_new_insts] new cells legalized, [llength $locked] cells held"
}

# Setup repair of the change on global routes. Only the new cells and the logic in front of
# the given registers may change, so every other cell and net is held while the repair runs.
# The cells that change are legalized with every other cell locked, and the nets on their
# pins count as touched.
proc repair_change_timing {registers} {
  set block [ord::get_db_block]
  set open [dict create]
  foreach inst $::eco_new_insts {
    dict set open [$inst getName] 1
  }
  foreach register $registers {
    foreach name [dict keys [d_cone $register]] {
      dict set open $name 1
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $open [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set free 0
    foreach iterm [$net getITerms] {
      if {[dict exists $open [[$iterm getInst] getName]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  estimate_parasitics -global_routing
  puts "eco: [dict size $open] cells open to the repair; worst setup slack on global routes before it [format %.1f [worst_slack -max]] ps"
  global_route -start_incremental
  repair_timing -setup -setup_margin 5
  foreach object $held {
    $object setDoNotTouch 0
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
  puts "eco: [llength $changed] cells added or resized by the repair; worst setup slack on global routes after it [format %.1f [worst_slack -max]] ps"
}

# Only the nets whose pins changed lose their wires and are routed again.
proc destroy_touched_wires {} {
  set count 0
  dict for {name net} $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: [dict size $::eco_touched_nets] nets touched, $count routed nets unrouted"
}

# The technology LEF gives the cut layers no resistance, so the platform's via figures
# (setRC.tcl, kohm) are set on them before extraction.
proc set_cut_layer_resistances {} {
  global platform
  set tech [ord::get_db_tech]
  set count 0
  set handle [open $platform/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      set layer [$tech findLayer $via]
      if {$layer eq "NULL"} {
        fail "eco: setRC.tcl names the unknown cut layer $via"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  close $handle
  if {!$count} {
    fail "eco: no via resistance in $platform/setRC.tcl"
  }
}

# Worst setup and hold slack of each group of touched paths, over every path group, with the
# worst path of each group in full.
# groups: {label from_pins to_pins ...}, an empty list standing for any.
proc report_touched_paths {file revision groups} {
  set handle [open $file w]
  foreach {label from to} $groups {
    foreach delay {max min} {
      set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $from]} { lappend options -from $from }
      if {[llength $to]} { lappend options -to $to }
      set paths [find_timing_paths {*}$options]
      if {![llength $paths]} {
        fail "eco: no $delay path for $label"
      }
      set path [lindex $paths 0]
      foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
          set path $candidate
        }
      }
      set slack [get_property $path slack]
      set line [format "%s %s %s: slack %.1f ps, %s to %s" $revision $label [expr {$delay eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $handle $line
      puts "eco: $line"
    }
  }
  puts $handle ""
  close $handle
  foreach {label from to} $groups {
    set options {}
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    report_checks {*}$options -path_delay max -format full_clock_expanded -digits 1 >> $file
    report_checks {*}$options -path_delay min -format full_clock_expanded -digits 1 >> $file
  }
}

# new and moved cells against the level's cells
# A cell that the base did not have counts as added, whether the change or a repair after it
# put it in.
proc report_eco_counts {file} {
  set cells 0
  set moved 0
  set added_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    incr cells
    set name [$inst getName]
    if {![dict exists $::eco_old_locations $name]} {
      lappend added_insts $inst
      continue
    }
    if {[dict get $::eco_old_locations $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  set added [llength $added_insts]
  set handle [open $file w]
  puts $handle "cells $cells"
  puts $handle "added $added"
  puts $handle "moved $moved"
  puts $handle "removed [llength $::eco_removed_insts]"
  puts $handle "nets_rerouted [dict size $::eco_touched_nets]"
  puts $handle [format "share_pct %.3f" [expr {100.0 * ($added + $moved) / $cells}]]
  foreach inst $added_insts {
    puts $handle "new [$inst getName] [[$inst getMaster] getName]"
  }
  close $handle
  puts "eco: $added cells added, $moved moved, of $cells; [dict size $::eco_touched_nets] nets rerouted"
  if {$added + $moved > $cells / 100} {
    fail "eco: [expr {$added + $moved}] cells added or moved, above 1% of $cells"
  }
}
