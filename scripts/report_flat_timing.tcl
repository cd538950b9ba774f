# Setup and hold of bgs_top with its four lanes as netlists, in one mode at one corner

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set top_netlist $::env(REPORT_TOP_NETLIST)
set lane_netlist $::env(REPORT_LANE_NETLIST)
set top_spef $::env(REPORT_TOP_SPEF)
set lane_spef $::env(REPORT_LANE_SPEF)
set sdc_file $::env(REPORT_SDC)
set report_file $::env(REPORT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc finish {status message} {
  global mode corner
  puts "FLAT-TIMING $status $mode $corner: $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

set missing {}
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc_file] {
  if {$file eq "" || ![file exists $file]} {
    lappend missing [expr {$file eq "" ? "(a name left empty)" : $file}]
  }
}
if {[llength $missing] > 0} {
  finish FAIL "not found: [join $missing {, }]"
}

# libraries
# The memories have one typical view, which serves both corners.
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2201*.lib* \
                      $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2111*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Port budgets' reference register
# The specification counts the top's port budgets from the mean clock arrival at the top's
# own registers (doc/plan.rst, clocks), which is what sign-off of the top reads with the
# lanes as blocks. With the lanes flattened, the SDC's at_mean_arrival would take the lanes'
# registers into the mean as well, and its reference moved 35 ps early at SS and 50 ps late
# at FF on the layouts of runs 005 and 012. The SDC is therefore read from a copy in which
# top_mean_arrival, below, picks the reference among the top's registers alone: the
# rising-edge register whose arrival, midway between early and late, lies nearest their
# mean. Registers inside the lanes, macros and the gates that drive clocks are left out.
proc top_mean_arrival {clock} {
  global lanes
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $lanes [lindex [split $name /] 0]] >= 0} continue
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    set drives_clock 0
    foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set text ""
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      error "top_mean_arrival: no rising arrival of $clock at $name"
    }
    dict set arrivals $pin [expr {($early + $late) / 2.0}]
  }
  if {![dict size $arrivals]} {
    error "top_mean_arrival: no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best ""
  dict for {pin time} $arrivals {
    set gap [expr {abs($time - $mean)}]
    if {$best eq "" || $gap < $best_gap ||
        ($gap == $best_gap && [string compare [get_full_name $pin] [get_full_name $best]] < 0)} {
      set best $pin
      set best_gap $gap
    }
  }
  puts [format "reference of %s: %s, %.1f ps from the mean of %d top registers (%.1f ps)" \
    $clock [get_full_name $best] $best_gap [dict size $arrivals] $mean]
  return [list -clock $clock -reference_pin $best]
}

# netlists and constraints
read_verilog $lane_netlist
read_verilog $top_netlist
link_design bgs_top
set ::clock_tree_built 1

# parasitics, ahead of the constraints, whose reference register is picked on them as
# sign-off picks it
# The lane's SPEF is read once for every copy, under that copy's instance name.
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
# one call a line at most, and none in a comment
set calls [regsub -all -line {^([^#\n]*)\mat_mean_arrival\M} $sdc_text {\1top_mean_arrival} sdc_text]
if {!$calls} {
  finish FAIL "$sdc_file has no at_mean_arrival call to take the reference from"
}
set flat_sdc [file rootname $report_file].sdc
set handle [open $flat_sdc w]
puts -nonewline $handle $sdc_text
close $handle
if {[catch {read_sdc $flat_sdc} message]} {
  finish FAIL "constraints: $message"
}


set annotation ""
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

set report [open $report_file w]
puts $report "Flat timing of bgs_top, $mode mode, $corner corner ($kit_corner)"
puts $report ""
puts $report "top netlist   $top_netlist"
puts $report "lane netlist  $lane_netlist (four copies: $lanes)"
puts $report "top SPEF      $top_spef"
puts $report "lane SPEF     $lane_spef"
puts $report "constraints   $sdc_file, read as $flat_sdc with the reference among the top's registers"
puts $report ""
puts $report $annotation

# The annotation report counts drivers without parasitics, or with them only in part, and
# lists them. An output pin that drives no load (a full adder's unused CON, say) has nothing to
# annotate, so it is left out. Any other driver listed, or a report without its count,
# fails the run.
set unannotated ""
set unconnected 0
foreach {match count} [regexp -all -inline -line {^Found (\d+) [a-z ]*unannotated drivers} $annotation] {
  set unannotated [expr {($unannotated eq "" ? 0 : $unannotated) + $count}]
}
foreach {match pin_name} [regexp -all -inline -line {^ (\S+/\S+)$} $annotation] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr unconnected
  }
}
if {$unannotated ne ""} {
  set unannotated [expr {$unannotated - $unconnected}]
  puts "note: $unconnected unannotated output pins drive no load and are left out"
}

# slacks
set figures {}
foreach side {max min} name {setup hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set wns ""
  if {[llength $worst] > 0} {
    set wns [get_property [lindex $worst 0] slack]
  }
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  dict set figures $name [list $wns $tns [llength $ends]]
  puts $report ""
  puts $report "Worst $name paths:"
  set text ""
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 3 -format end]
  puts $report $text
  set text ""
  with_output_to_variable text [list report_checks -path_delay $side -digits 1]
  puts $report $text
}
close $report

set problems {}
if {$unannotated eq ""} {
  lappend problems "the annotation report could not be read"
} elseif {$unannotated > 0} {
  lappend problems "$unannotated drivers without parasitics"
}
set line {}
foreach name {setup hold} {
  lassign [dict get $figures $name] wns tns count
  if {$wns eq ""} {
    lappend problems "no $name path found"
    continue
  }
  lappend line [format "%s WNS %.1f ps TNS %.1f ps (%d failing)" $name $wns $tns $count]
  if {$wns < 0} {
    lappend problems [format "%s slack %.1f ps, %d endpoints failing" $name $wns $count]
  }
}
foreach problem $problems {
  puts "problem: $mode $corner: $problem"
}
if {[llength $problems] > 0} {
  finish FAIL "[join $line {, }]; [llength $problems] problems, see $report_file"
}
finish PASS [join $line {, }]
