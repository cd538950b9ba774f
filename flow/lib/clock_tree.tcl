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

# Hangs each detached macro clock pin on the leaf net of the register nearest to it, so the
# macro is clocked with the flops around it. Registers behind a clock gate are passed over.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {![string match *leaf* [[$clock_pin getNet] getName]]} continue
    lassign [$clock_pin getAvgXY] found x y
    lappend leaves [list $x $y [$clock_pin getNet]]
  }
  foreach pair $detached {
    lassign $pair iterm net
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y leaf_net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts "clock: [[$iterm getInst] getName] on [$best getName]"
  }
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

# Clock arrival at each lane's clock pin, to be read against the lane's insertion delay.
proc report_lane_clock_pins {stage} {
  global out_dir
  set handle [open $out_dir/$stage.lane_clock.rpt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bgs_lane"} continue
    puts $handle [report_arrival_text [$inst getName]/clk]
  }
  close $handle
}

proc report_arrival_text {pin} {
  with_output_to_variable text {report_arrival -digits 1 [get_pins $pin]}
  return "$pin\n$text"
}
