# Clock tree helpers

# SRAM clock pins are taken off the clock net before the tree is built, so the builder
# does not give the SRAMs a macro tree of their own. Returns {iterm net} pairs.
proc detach_macro_clocks {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# Hangs each detached macro clock pin at the leaf level of the register nearest to it, so
# the macro is clocked with the flops around it. Only leaves that reach the macro's own clock
# net through buffers alone qualify: a leaf behind a clock gate would gate the macro.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set leaves {}
  set roots [lsort -unique [lmap pair $detached { [lindex $pair 1] getName }]]
  set on_root {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [$clock_pin getNet]
    if {![dict exists $on_root [$net getName]]} {
      dict set on_root [$net getName] [buffered_root $net]
    }
    set root [dict get $on_root [$net getName]]
    if {$root eq ""} continue
    lassign [$clock_pin getAvgXY] found x y
    lappend leaves [list $x $y $net $root]
  }
  foreach pair $detached {
    lassign $pair iterm old_net
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y leaf_net root
      if {$root ne [$old_net getName]} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "clock: no register leaf for [[$iterm getInst] getName] on [$old_net getName]"
    }
    # The macro gets a leaf buffer of its own beside that of the register, on the same
    # parent net, so the register's leaf keeps its load and slew.
    set block [ord::get_db_block]
    set leaf_buffer [[lindex [lmap it [$best getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0] getInst]
    set name [string map {[ _ ] "" . _ \\ ""} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_${name}]
    set net [odb::dbNet_create $block clknet_${name}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    puts "clock: [[$iterm getInst] getName] on [$net getName], beside [$best getName]"
  }
  global_connect
}

# The net reached by going up from a clock net through buffers alone, or "" where a clock
# gate or other cell stands in the way.
proc buffered_root {net} {
  for {set hop 0} {$hop < 40} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Insertion delay and skew at the register clock pins, per corner, as the port budgets see
# them (midway between early and late, macros and clock gates left out).
proc report_clock_tree {stage clocks} {
  global out_dir
  set handle [open $out_dir/$stage.clock.tsv w]
  puts $handle "clock\tcorner\tsinks\tmin_ps\tmean_ps\tmax_ps\tspread_ps"
  foreach clock $clocks {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set values [dict values $pins]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
      puts $handle $line
      puts "clock tree: $line"
    }
  }
  close $handle
  report_clock_skew -digits 1 > $out_dir/$stage.skew.rpt
}

# Clock arrival at each lane's clock pin per corner (early and late), to be read against
# the lane's insertion delay.
proc report_lane_clock_pins {stage} {
  global out_dir
  set handle [open $out_dir/$stage.lane_clock.tsv w]
  puts $handle "pin\tcorner\tearly_ps\tlate_ps"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bgs_lane"} continue
    set pin [$inst getName]/clk
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      with_output_to_variable ::lane_clock_text [list report_arrival -scene $corner -digits 1 [get_pins $pin]]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $::lane_clock_text -> early late]} {
        fail "no clock arrival at $pin"
      }
      puts $handle "$pin\t$corner\t$early\t$late"
      puts "lane clock pin: $pin $corner $early to $late ps"
    }
  }
  close $handle
}

# Port registers are the registers at the pins: those whose data an input port reaches, and
# those that reach an output port, through any logic, which is how sign-off counts them.
# The trace follows the netlist only, never the timing, so equal slacks cannot change the
# set between runs.
# Returns {port {register ...}} for each traced port (clock, test, scan and supply ports
# aside), with an empty list where the port reaches no register or is unread.
proc port_register_map {{skipped {clk hclk scan_en test_mode scan_in* scan_out*}}} {
  set block [ord::get_db_block]
  set register_masters [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set register_masters [get_property $cell ref_name] 1
  }
  set bterms [dict create]
  foreach bterm [$block getBTerms] {
    dict set bterms [$bterm getName] $bterm
  }
  set found [dict create]
  foreach name [lsort -dictionary [dict keys $bterms]] {
    set bterm [dict get $bterms $name]
    if {[$bterm getSigType] in {POWER GROUND} || [port_matches $name $skipped]} continue
    set registers {}
    set port [get_ports $name]
    if {[$bterm getIoType] in {INPUT INOUT}} {
      foreach pin [get_fanout -from $port -flat -endpoints_only] {
        lappend registers {*}[register_of_pin $pin $register_masters]
      }
    }
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      foreach pin [get_fanin -to $port -flat -startpoints_only] {
        lappend registers {*}[register_of_pin $pin $register_masters]
      }
    }
    dict set found $name [lsort -unique $registers]
  }
  return $found
}

# The register that owns a pin, or nothing for a port, a macro or a latch
proc register_of_pin {pin register_masters} {
  if {[get_property $pin is_port]} { return {} }
  set cell [get_cells -of_objects $pin]
  if {![dict exists $register_masters [get_property $cell ref_name]]} { return {} }
  return [list [get_full_name $cell]]
}

proc port_registers {} {
  set found {}
  dict for {port registers} [port_register_map] {
    lappend found {*}$registers
  }
  return [lsort -unique $found]
}

proc port_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Offsets from the clock's mean register arrival of the port registers, grouped by leaf
# net: {leaf_net {offset ...}}. The mean is that of every register on the clock.
proc port_offsets_by_leaf {clock registers} {
  set block [ord::get_db_block]
  set sinks [::clock_arrival::sinks $clock]
  set pins [dict get $sinks [lindex [dict keys $sinks] 0]]
  set mean [::clock_arrival::mean $pins]
  set arrivals [dict create]
  dict for {pin time} $pins {
    dict set arrivals [get_full_name $pin] $time
  }
  set leaves [dict create]
  foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {![dict exists $arrivals $name/CLK]} continue
    dict lappend leaves [[$clock_pin getNet] getName] [expr {[dict get $arrivals $name/CLK] - $mean}]
  }
  return [list $mean $leaves]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The tree is balanced on placement estimates, which price every clock wire on M5. The
# router takes the long trunks to M6 and M7 and the short nets of deep branches in crowded
# strips to M2 to M4, so such a branch comes late once routed (the top's result registers
# beside the notch, 17 levels down, by 36 ps). The port registers are therefore timed
# again on global routes, and a leaf whose port registers lie outside the window moves by
# one level where that brings them closer: a late leaf buffer is hung on the net above its
# parent, and an early one gets a buffer in front. A parent left without loads is removed.
proc balance_port_registers {clocks window {rounds 2}} {
  set block [ord::get_db_block]
  set registers [port_registers]
  puts "clock: [llength $registers] port registers"
  global_route
  estimate_parasitics -global_routing
  foreach clock $clocks {
    report_port_spread $clock $registers "before the moves"
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
      estimate_parasitics -global_routing
    }
    set moves {}
    foreach clock $clocks {
      lassign [port_offsets_by_leaf $clock $registers] mean leaves
      dict for {leaf offsets} $leaves {
        set late [tcl::mathfunc::max {*}$offsets]
        set early [tcl::mathfunc::min {*}$offsets]
        if {$late <= $window && $early >= -$window} continue
        puts [format "clock: round %d %s leaf %s, %d port registers, %+.1f to %+.1f ps from the mean %.1f" \
          $round $clock $leaf [llength $offsets] $early $late $mean]
        set way [expr {$late > $window ? "up" : "down"}]
        set shift [leaf_shift [$block findNet $leaf] $clock $way]
        if {$shift eq ""} continue
        set worst [tcl::mathfunc::max [expr {abs($early)}] [expr {abs($late)}]]
        set moved [tcl::mathfunc::max [expr {abs($early + $shift)}] [expr {abs($late + $shift)}]]
        if {$moved < $worst} {
          lappend moves $leaf $way
        } else {
          puts [format "clock: %s stays, a level (%+.1f ps) would not bring it closer" $leaf $shift]
        }
      }
    }
    if {![llength $moves]} break
    global_route -start_incremental
    foreach {leaf way} $moves {
      move_leaf [$block findNet $leaf] $way
    }
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  foreach clock $clocks {
    report_port_spread $clock $registers "after the moves"
  }
}

proc report_port_spread {clock registers when} {
  lassign [port_offsets_by_leaf $clock $registers] mean leaves
  set offsets [concat {*}[dict values $leaves]]
  if {![llength $offsets]} {
    fail "clock: no port register of $clock has an arrival"
  }
  puts [format "clock: %s %d port registers %+.1f to %+.1f ps from the mean %.1f on global routes, %s" $clock \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean $when]
}

# What a move of one level would change, taken from the tree as it stands: the parent
# buffer's own delay going up, and the leaf buffer's going down (a little more than a
# buffer with one load adds).
proc leaf_shift {net clock way} {
  set leaf_buffer [net_driver $net]
  if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} { return "" }
  if {$way eq "down"} {
    set delay [expr {[clock_pin_arrival [$leaf_buffer getName]/Y $clock] - [clock_pin_arrival [$leaf_buffer getName]/A $clock]}]
    return $delay
  }
  set parent [net_driver [[$leaf_buffer findITerm A] getNet]]
  if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} { return "" }
  return [expr {[clock_pin_arrival [$parent getName]/A $clock] - [clock_pin_arrival [$leaf_buffer getName]/A $clock]}]
}

# Midway between the early and late arrival of the clock's rising edge at a pin
proc clock_pin_arrival {pin clock} {
  with_output_to_variable ::clock_pin_text [list report_arrival -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $::clock_pin_text -> early late]} {
    fail "clock: no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc move_leaf {net way} {
  set block [ord::get_db_block]
  set leaf_buffer [net_driver $net]
  if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    puts "clock: [$net getName] is not driven by a tree buffer, left as it is"
    return
  }
  set input [$leaf_buffer findITerm A]
  set parent_net [$input getNet]
  if {$way eq "down"} {
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
      -load_pins [get_pins [$leaf_buffer getName]/A] -buffer_name clkbuf_port -net_name clknet_port
    puts "clock: [$net getName] one level later"
    return
  }
  set parent [net_driver $parent_net]
  if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
    puts "clock: [$net getName] has no tree buffer above it, left as it is"
    return
  }
  set grand_net [[$parent findITerm A] getNet]
  $input disconnect
  $input connect $grand_net
  puts "clock: [$net getName] one level earlier on [$grand_net getName]"
  if {[llength [$parent_net getITerms]] == 1} {
    puts "clock: [$parent getName] has no loads left and is removed"
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $parent_net
  }
}
