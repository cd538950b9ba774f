# bgs_lane ECO 1 on the routed base lane: background samples also replaced on neighbor background

source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
set level bgs_lane
source flow/$level/setup.tcl
set base_dir $::env(ECO_BASE)

# base database
read_corner_libraries $macro_lefs $macro_libs $macro_libs
set ::clock_tree_built 1
read_db $base_dir/final.odb
read_constraints
dont_use_cells
read_spef -corner slow $base_dir/final.spef
read_spef -corner fast $base_dir/final.spef
set block [ord::get_db_block]

# flags FIFO
# Bit 1 of each entry holds own background and bit 0 neighbor background. The registers keep
# their RTL names, and each bit's D pins share one net, the FIFO's push data.
proc flag_registers {bit} {
  set found {}
  set pattern [format {^u_update\.u_flags\.g_entry\\?\[\d+\\?\]\.data\\?\[%d\\?\]} $bit]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    fail "eco1: no flags FIFO registers for bit $bit"
  }
  return $found
}

proc push_net {registers} {
  set nets {}
  foreach inst $registers {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      fail "eco1: [$inst getName]/D is open"
    }
    lappend nets [$net getName]
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 1} {
    fail "eco1: the D pins of [llength $registers] flag registers are on [llength $nets] nets ($nets)"
  }
  return [[ord::get_db_block] findNet [lindex $nets 0]]
}

set own_registers [flag_registers 1]
set neighbor_registers [flag_registers 0]
set own_net [push_net $own_registers]
set neighbor_net [push_net $neighbor_registers]
puts "eco1: own background on [$own_net getName] to [llength $own_registers] registers, neighbor background on [$neighbor_net getName]"

# touched paths
# Into the own and neighbor bits of the flags FIFO from the two flag registers of the tree,
# out of the FIFO through the entry select into the update stage's output registers, and
# from it into bg_ptr of the written model. Scan shift paths (SI) are left out, since
# scan_en is held at 0 here.
proc sta_pins {registers pin} {
  set pins {}
  foreach inst $registers {
    set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
    lappend pins {*}[get_pins $name/$pin]
  }
  return $pins
}

proc pointer_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_update\.mdl_wr_data\\?\[(208|209|210)\\?\]} [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 3} {
    fail "eco1: [llength $found] bg_ptr registers of the written model found, not 3"
  }
  return $found
}

proc report_touched {tag own_registers neighbor_registers} {
  global out_dir
  set report $out_dir/eco1_lane.$tag.rpt
  set handle [open $report w]
  set clock_pins [sta_pins [concat $own_registers $neighbor_registers] CLK]
  set groups [list \
    own [list -to [sta_pins $own_registers D]] \
    neighbor [list -to [sta_pins $neighbor_registers D]] \
    out [list -from $clock_pins] \
    bg_ptr [list -from $clock_pins -to [sta_pins [pointer_registers] D]]]
  foreach {group arguments} $groups {
    foreach check {max min} corner {slow fast} {
      set worst ""
      set count 0
      foreach path [find_timing_paths {*}$arguments -path_delay $check -corner $corner \
          -group_path_count 1000 -endpoint_path_count 1] {
        if {[string match */SI [get_full_name [get_property $path endpoint]]]} continue
        incr count
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        fail "eco1: no $check path for $group of the flags FIFO"
      }
      set line [format "%s %-8s %s %s worst %6.1f ps over %3d endpoints, at %s" $tag $group \
        $check $corner [get_property $worst slack] $count [get_full_name [get_property $worst endpoint]]]
      puts $line
      puts $handle $line
    }
  }
  close $handle
  foreach {group arguments} $groups {
    foreach check {max min} corner {slow fast} {
      report_checks {*}$arguments -path_delay $check -corner $corner -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
  }
}

report_touched before $own_registers $neighbor_registers

# placement and wires of the base
foreach inst [$block getInsts] {
  set placed_at([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    set wired([$net getName]) [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

remove_fillers
set_routing_layers -signal $signal_layers
global_route -start_incremental

# netlist change
# The own flag is stored as own or neighbor background. The result flag, neither of the two,
# comes out the same, and the replacement decision reads bit 1 as before.
set gate [odb::dbInst_create $block [[ord::get_db] findMaster OR2x2_ASAP7_75t_R] eco1_background_or]
set any_net [odb::dbNet_create $block eco1_any_background]
foreach inst $own_registers {
  set pin [$inst findITerm D]
  $pin disconnect
  $pin connect $any_net
}
[$gate findITerm A] connect $own_net
[$gate findITerm B] connect $neighbor_net
[$gate findITerm Y] connect $any_net

# placement beside the fan-in
# The gate goes to the middle of its two drivers and the flag registers, and is legalized
# with every other cell locked.
set points {}
foreach net [list $own_net $neighbor_net] {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend points [[$pin getInst] getLocation]
    }
  }
}
foreach inst $own_registers {
  lappend points [$inst getLocation]
}
set x 0
set y 0
foreach point $points {
  incr x [lindex $point 0]
  incr y [lindex $point 1]
}
$gate setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
$gate setPlacementStatus PLACED

set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# routing of the touched nets
set touched [list $own_net $neighbor_net $any_net]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/eco1_lane.drc.rpt -verbose 1
check_route_violations $out_dir/eco1_lane.drc.rpt
check_antennas -report_file $out_dir/eco1_lane.antenna.rpt

# filler
unset_dont_use $filler_cells
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply eco1_lane

# cells and wires against the base
# Fillers are left out, since they are removed and placed again.
set added {}
set moved {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![info exists placed_at($name)]} {
    lappend added $name
  } elseif {$placed_at($name) ne [$inst getLocation]} {
    lappend moved $name
  }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[info exists wired($name)]} { lappend rerouted $name }
    continue
  }
  set box [$wire getBBox]
  set now [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![info exists wired($name)] || $wired($name) ne $now} {
    lappend rerouted $name
  }
}
set handle [open $out_dir/eco1_lane.changes w]
puts $handle "added [llength $added] $added"
puts $handle "moved [llength $moved] $moved"
puts $handle "rerouted [llength $rerouted] $rerouted"
close $handle
puts "eco1: [llength $added] cells added ($added), [llength $moved] moved, [llength $rerouted] nets rerouted ($rerouted)"

# final database, netlist and constraints
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $out_dir/final.v
write_sdc $out_dir/final.sdc

# parasitics
# The platform's via resistances (setRC.tcl, in kohm) go onto the cut layers first, as the
# base flow does. The extraction rules hold one process corner, so both corners read one SPEF.
set tech [ord::get_db_tech]
set cuts 0
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      fail "eco1: setRC.tcl names the unknown cut layer $via"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $handle
if {!$cuts} {
  fail "eco1: no via resistance in $platform/setRC.tcl"
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef

# checks and reports
check_constraints final
report_clock_tree final clk
report_stage_timing final
run_hook final_reports
report_touched after $own_registers $neighbor_registers
