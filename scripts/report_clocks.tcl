# Clock tree figures of one level in one mode at the SS, TT and FF corners

set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set def_file $::env(REPORT_DEF)
set sdc_file $::env(REPORT_SDC)
set spef_file [expr {[info exists ::env(REPORT_SPEF)] ? [string trim $::env(REPORT_SPEF)] : ""}]
set report_file $::env(REPORT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Port registers must sit this close to the mean clock arrival, because the port budgets
# count from it. REPORT_PORT_WINDOW sets another window, for the bad-input case.
set port_window 30.0
if {[info exists ::env(REPORT_PORT_WINDOW)]} {
  set port_window [string trim $::env(REPORT_PORT_WINDOW)]
}

proc finish {status message} {
  global level mode
  puts "CLOCK-REPORT $status $level $mode: $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {![string is double -strict $port_window] || $port_window <= 0} {
  finish FAIL "port window '$port_window' is not a positive number of ps"
}
source [file join [file dirname [file normalize [info script]]] .. flow lib clock_tree.tcl]

# inputs
set lane_dir [file dirname $def_file]/../bgs_lane
if {[info exists ::env(REPORT_LANE_DIR)]} {
  set lane_dir $::env(REPORT_LANE_DIR)
}
set needed [list $def_file $sdc_file]
if {$spef_file ne ""} {
  lappend needed $spef_file
}
if {$level eq "bgs_top"} {
  lappend needed $lane_dir/bgs_lane.lef $lane_dir/bgs_lane.lib $lane_dir/bgs_lane_tt.lib $lane_dir/bgs_lane_ff.lib
}
foreach file $needed {
  if {![file exists $file]} {
    finish FAIL "$file not found"
  }
}

# libraries
set corners {ss tt ff}
define_corners {*}$corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "bgs_lane"} {
  set macro_lefs [list $platform/lef/fakeram_256x64.lef]
  set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib]
} else {
  set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef $lane_dir/bgs_lane.lef]
  set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib]
}
foreach lef $macro_lefs {
  read_lef $lef
}

# The memories have one typical view, which serves every corner. The lane has a timing
# model for each corner.
foreach corner $corners kit_corner {SS TT FF} lane_lib {bgs_lane.lib bgs_lane_tt.lib bgs_lane_ff.lib} {
  foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2201*.lib* \
                        $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2111*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
  if {$level eq "bgs_top"} {
    read_liberty -corner $corner $lane_dir/$lane_lib
  }
}

# design, constraints and parasitics
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# clock slew limit
# The limit is read from the SDC text: a clock-path set_max_transition if there is one,
# otherwise a design-wide one.
set slew_limit ""
set channel [open $sdc_file]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*set_max_transition\s} $line]} {
    continue
  }
  set value [lindex [regexp -all -inline {\s(\d+(?:\.\d+)?)(?:\s|$)} $line] 1]
  if {[string match "*-clock_path*" $line] || $slew_limit eq ""} {
    set slew_limit $value
  }
}
close $channel

# port registers
# The registers whose data an input port reaches, or that reach an output port, through
# any logic, traced on the netlist (port_register_map), so two runs on one layout judge the
# same set. Ports that reach no register are listed.
set port_map [port_register_map]
set port_instances [dict create]
set bare_ports {}
dict for {port instances} $port_map {
  if {![llength $instances]} {
    lappend bare_ports $port
  }
  foreach instance $instances {
    dict lappend port_instances $instance $port
  }
}
if {[dict size $port_instances] == 0} {
  finish FAIL "no register at any of the [dict size $port_map] traced ports"
}

# arrivals
# The arrival of a clock pin is taken midway between its early and late times.
proc pin_arrival {pin clock corner} {
  set text ""
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc pin_slew {pin corner} {
  set text ""
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    return [expr {max($rise, $fall)}]
  }
  return ""
}

set report [open $report_file w]
puts $report "Clock report of $level, $mode mode"
puts $report ""
puts $report "layout      $def_file"
puts $report "constraints $sdc_file"
puts $report "parasitics  $parasitics"
puts $report "slew limit  [expr {$slew_limit eq "" ? "none in the SDC" : "$slew_limit ps"}]"
puts $report "port window +/- $port_window ps around the mean register arrival"
puts $report ""
puts $report "A port register is one that an input port reaches, or that reaches an output port, through"
puts $report "buffers and inverters alone (clock, test, scan and supply ports aside). The set comes from"
puts $report "the netlist alone, so it does not change between runs on one layout."
puts $report ""
puts $report "[dict size $port_instances] port registers at [expr {[dict size $port_map] - [llength $bare_ports]}] of [dict size $port_map] traced ports"
puts $report "ports that meet logic first or are unread ([llength $bare_ports]): [expr {[llength $bare_ports] ? [join $bare_ports] : "none"}]"
puts $report ""

# The memories and the lanes have no register model, so their clock pins are found apart.
set macro_clock_pins {}
set macro_masters [lmap lef $macro_lefs { file rootname [file tail $lef] }]
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] in $macro_masters} {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}

set problems {}
set summary {}
set port_summary {}
set clocked [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set macros {}
  set macro_names [dict create]
  foreach pin $macro_clock_pins {
    if {$clock_name in [lmap found [get_property $pin clocks] { get_name $found }]} {
      lappend macros $pin
      dict set macro_names [get_full_name $pin] 1
    }
  }
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![dict exists $macro_names [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    lappend problems "$clock_name reaches no register"
    continue
  }

  set port_registers {}
  foreach pin $registers {
    set instance [get_full_name [get_property $pin instance]]
    if {[dict exists $port_instances $instance]} {
      dict set port_registers $instance $pin
      dict set clocked $instance 1
    }
  }
  set port_names [lsort -dictionary [dict keys $port_registers]]

  puts $report "Clock $clock_name: [llength $registers] registers, [llength $port_names] port registers, [llength $macros] macro clock pins"
  puts $report ""
  puts $report [format "%-6s %9s %9s %9s %9s %10s %10s %8s %9s" corner "min ps" "mean ps" "max ps" "skew ps" \
                  "port low" "port high" "outside" "slew ps"]
  set offsets [dict create]
  foreach corner $corners {
    set arrivals [dict create]
    foreach pin $registers {
      set arrival [pin_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        lappend problems "$clock_name $corner: no arrival at [get_full_name $pin]"
        continue
      }
      dict set arrivals $pin $arrival
    }
    if {[dict size $arrivals] == 0} {
      lappend problems "$clock_name $corner: no register arrival at all"
      continue
    }
    set values [dict values $arrivals]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    # port registers against the mean
    set low ""
    set high ""
    set worst 0.0
    set worst_port ""
    set outside 0
    foreach instance $port_names {
      set pin [dict get $port_registers $instance]
      if {![dict exists $arrivals $pin]} {
        continue
      }
      set offset [expr {[dict get $arrivals $pin] - $mean}]
      dict set offsets $instance $corner $offset
      if {$low eq "" || $offset < $low} {
        set low $offset
      }
      if {$high eq "" || $offset > $high} {
        set high $offset
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_port $instance
      }
      if {abs($offset) > $port_window} {
        incr outside
      }
    }

    set worst_slew 0.0
    set worst_slew_pin ""
    foreach pin [concat $registers $macros] {
      set slew [pin_slew $pin $corner]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
    }

    set port_columns [format "%10s %10s" - -]
    if {$low ne ""} {
      set port_columns [format "%+10.1f %+10.1f" $low $high]
    }
    puts $report [format "%-6s %9.1f %9.1f %9.1f %9.1f %s %8d %9.1f" $corner $least $mean $most \
                    [expr {$most - $least}] $port_columns $outside $worst_slew]
    if {$outside > 0} {
      lappend problems [format "%s %s: %d port registers beyond %s ps of the mean, worst %+.1f ps at %s" \
                          $clock_name $corner $outside $port_window $worst $worst_port]
    }
    if {$slew_limit ne "" && $worst_slew > $slew_limit} {
      lappend problems [format "%s %s: clock slew %.1f ps at %s over the limit of %s ps" \
                          $clock_name $corner $worst_slew $worst_slew_pin $slew_limit]
    }
    if {$low ne ""} {
      lappend port_summary [format "%s %s %+.1f/%+.1f ps" $clock_name $corner $low $high]
    }
    lappend summary [format "%s %s %.0f/%.0f/%.0f ps" $clock_name $corner $least $mean $most]
  }

  if {[llength $port_names] > 0} {
    puts $report ""
    puts $report "Port registers of $clock_name (offset from the mean arrival, ps):"
    puts $report [format "  %-48s %-24s %s" register port [join [lmap corner $corners { format %7s $corner }] " "]]
    foreach instance $port_names {
      set ports [dict get $port_instances $instance]
      set port [lindex $ports 0]
      if {[llength $ports] > 1} {
        append port " +[expr {[llength $ports] - 1}]"
      }
      set line [format "  %-48s %-24s" $instance $port]
      foreach corner $corners {
        if {[dict exists $offsets $instance $corner]} {
          append line [format " %+7.1f" [dict get $offsets $instance $corner]]
        } else {
          append line [format " %7s" -]
        }
      }
      puts $report $line
    }
  }

  if {[llength $macros] > 0} {
    puts $report ""
    puts $report "Macro clock pins of $clock_name (mean arrival, ps):"
    foreach pin $macros {
      set line [format "  %-40s" [get_full_name $pin]]
      foreach corner $corners {
        set arrival [pin_arrival $pin $clock $corner]
        append line [format " %s %s" $corner [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}]]
      }
      puts $report $line
    }
  }
  puts $report ""
}

# A port register that no clock reaches is not judged above, so it fails the run.
foreach instance [lsort -dictionary [dict keys $port_instances]] {
  if {![dict exists $clocked $instance]} {
    lappend problems "port register $instance ([join [dict get $port_instances $instance]]) is clocked by no clock"
  }
}

# Skew between registers joined by a path, with CRPR, from the timer itself.
foreach corner $corners {
  set text ""
  with_output_to_variable text [list report_clock_skew -scenes $corner -digits 1]
  puts $report "Path skew at $corner:"
  puts $report $text
}
close $report

# The SDCs set no clock-path slew limit, so the worst clock slew is reported and not judged.
if {$slew_limit eq ""} {
  puts "note: the SDC sets no clock slew limit, so the worst clock slew above is reported only"
}
foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems] > 0} {
  finish FAIL "[llength $problems] problems, port registers from the mean [join $port_summary {, }], see $report_file ($parasitics)"
}
finish PASS "insertion min/mean/max [join $summary {, }], port registers from the mean [join $port_summary {, }] ($parasitics)"
