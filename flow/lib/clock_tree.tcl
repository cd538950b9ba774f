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
