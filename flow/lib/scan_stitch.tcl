# Scan chain stitching by location

# Swapped flops of one clock, as {name x y} in microns. Flops behind a clock gate count
# with the clock that feeds the gate.
proc scan_flops {clock} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    lappend found [list [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $found
}

# The flops are cut into as many vertical stripes as there are chains, with equal counts.
# A chain runs away from its ports (north or south) down the west half of its stripe and
# back up the east half, so both ends lie at the port edge. Each half is walked in bands
# of rows, west to east and back.
proc order_chains {flops chain_count band start_edge} {
  set by_x [lsort -real -index 1 [lsort -index 0 $flops]]
  set total [llength $by_x]
  set chains {}
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set stripe [lrange $by_x $first [expr {$first + $size - 1}]]
    incr first $size
    set half [expr {$size / 2}]
    set outward [walk_bands [lrange $stripe 0 [expr {$half - 1}]] $band [expr {$start_edge eq "north" ? -1 : 1}]]
    set inward [walk_bands [lrange $stripe $half end] $band [expr {$start_edge eq "north" ? 1 : -1}]]
    lappend chains [end_off_synchronizer [concat $outward $inward]]
  }
  return $chains
}

# Names in bands of rows, bands in the given direction of y (1 up, -1 down)
proc walk_bands {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set row_band [expr {$direction * int(floor($y / $band))}]
    set along [expr {$row_band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row_band $along $name]
  }
  set keyed [lsort -real -index 1 [lsort -index 2 $keyed]]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# A synchronizer's first stage must not drive a scan output: the crossing check would see
# an unsynchronized path to the port. Such a flop trades places with the one before it.
proc is_synchronizer_input {name} {
  return [regexp {(^|\.)stage1(\$|\[|$)} [lindex [split $name .] end]]
}

proc end_off_synchronizer {names} {
  if {![is_synchronizer_input [lindex $names end]]} {
    return $names
  }
  for {set position [expr {[llength $names] - 2}]} {$position >= 0} {incr position -1} {
    if {![is_synchronizer_input [lindex $names $position]]} {
      return [concat [lreplace $names $position $position] [list [lindex $names $position]]]
    }
  }
  fail "scan: every flop of a chain is a synchronizer input"
}

# Every scan port gets a buffer of its own beside its pin, because sign-off wants a cell
# between a switching port and the logic.
proc port_buffer {bterm input_net} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_cell] ${name}_buffer]
  set output_net [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

proc scan_input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] ""} $port]]
    $bterm connect $net
  }
  # A buffer that placement put on the unread port serves as the chain's port buffer.
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"} {
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [string map {[ _ ] ""} $port]_buffered]
      }
      return [$output getNet]
    }
  }
  return [port_buffer $bterm $net]
}

# Links SI of each flop to the QN of the one before, from the scan input port to the scan
# output port. The output port leaves its tie-off, whose cells are removed once unloaded.
proc stitch_chain {chain names in_port out_port} {
  set block [ord::get_db_block]
  set net [scan_input_net $in_port]
  foreach name $names {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      fail "scan: $name/SI is connected already"
    }
    $scan_in connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
  }
  set bterm [$block findBTerm $out_port]
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
    remove_unloaded $tie_net
  }
  $bterm connect [port_buffer $bterm $net]
}

# Removes a net with no load and its driver when that is a buffer, inverter or tie cell,
# then goes on with the driver's input.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} {
    if {$driver eq ""} { odb::dbNet_destroy $net }
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# One line for each flop of a chain and one for its scan output. A flop holds the value
# that entered the chain, or its complement where inverted is 1, because every SDFH
# passes QN on. The output row gives the parity at the scan output port.
proc write_chain_table {file rows} {
  set handle [open $file w]
  puts $handle "chain\tposition\tinstance\tinverted"
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

proc chain_rows {chain names out_port {prefix ""}} {
  set rows {}
  set position 0
  foreach name $names {
    lappend rows [list $chain $position $prefix$name [expr {$position % 2}]]
    incr position
  }
  lappend rows [list $chain $position $out_port [expr {$position % 2}]]
  return $rows
}

# Loads of the scan enable port and its tree, by level of buffering.
proc report_scan_enable {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set level 0
  set nets [list $net]
  while {[llength $nets] && $level < 12} {
    set next {}
    set buffers 0
    set sinks 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
    }
    puts "scan_en level $level: [llength $nets] nets, $buffers buffers, $sinks pins"
    set nets $next
    incr level
  }
}
