# bgs_top floorplan: an L-shaped die with the lane array in the tall arm and the model
# buffers in the short arm

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
read_verilog $::env(FLOW_NETLIST)
link_design $top_module
read_constraints
dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The lane number of an instance is the first number in its name (u_lane2, g_lane[2].u_buf).
proc lane_of {inst} {
  if {![regexp {(\d+)} [$inst getName] -> number]} {
    fail "no lane number in [$inst getName]"
  }
  return $number
}

# sizes
set lane_master [$db findMaster bgs_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# A strip carries two model buses and their controls, about 1,130 wires. Across a horizontal
# strip M4 gives 20.8 tracks per um and M6 15.6, and M2 is counted at a tenth (2.8) because
# the strip's own cells use it. At 75% use that is 29.4 wires per um, so 1,130 / 29.4 = 38.4 um,
# or 142 rows. The east strip runs north on M3, M5 and M7 with the same pitches and gets the
# same width, 710 sites.
set strip [expr {142 * $row_height}]
set east_strip [expr {710 * $site_width}]

# Channels between the lanes are 40 rows (10.8 um) high and 200 sites wide. The west edge keeps
# a 5.4 um channel for the pixel wires that run from their pins to the strips.
set channel 10.8
set west_channel 5.4
set margin 1.08

# The short arm (0.4 W) must take four buffer groups of two read-ahead macros and a channel
# of at least 6 um, with 2 um to the notch and to the die edge and 6 um for the margin and
# the 0.432 um steps. Where it needs more than the lanes give, the east strip takes the extra
# width so that the notch stays at 0.6 W.
set read_master [$db findMaster fakeram_256x128]
set read_width [microns [$read_master getWidth]]
set read_height [microns [$read_master getHeight]]
set short_arm [expr {4 * (2 * $read_width + 6.0) + 10.0}]
set lane_arm [expr {$west_channel + 2 * $lane_width + $channel + $east_strip}]
set width [snap [expr {max($lane_arm / 0.6, $short_arm / 0.4)}] 0.432]
set arm_width [snap [expr {0.6 * $width}] 0.432]
set east_strip [expr {$arm_width - $west_channel - 2 * $lane_width - $channel}]
set height [snap [expr {2 * $strip + 2 * $lane_height + $channel}] $row_height]
set notch_y [snap [expr {0.55 * $height}] $row_height]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set notch_x [expr {$arm_width + 2 * $margin}]
set die_notch_y [expr {$notch_y + 2 * $margin}]
puts [format "top: W %.2f H %.2f (die %.2f x %.2f), tall arm %.2f, notch from x %.2f y %.2f" \
  $width $height $die_width $die_height $arm_width $notch_x $die_notch_y]
puts [format "top: lane %.2f x %.2f, strips %.2f, east strip %.2f, channels %.2f" \
  $lane_width $lane_height $strip $east_strip $channel]

set die_outline [list 0 0 $die_width 0 $die_width $die_notch_y $notch_x $die_notch_y $notch_x $die_height 0 $die_height]
set core_outline [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$die_notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$die_notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
set core_outline_area [expr {$width * $height - ($width - $arm_width) * ($height - $notch_y)}]

initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# lane array
# Lane 1 west and lane 0 east in the lower row, mirrored so that their port edges face the
# south strip; lanes 3 and 2 above them face the north strip.
set lanes [macros_of bgs_lane]
if {[llength $lanes] != 4} {
  fail "expected four lanes, found [llength $lanes]"
}
set array_x [expr {$margin + $west_channel}]
set array_y [expr {$margin + $strip}]
foreach inst $lanes {
  set lane [lane_of $inst]
  set column [expr {$lane % 2 == 1 ? 0 : 1}]
  set row [expr {$lane / 2}]
  set x [expr {$array_x + $column * ($lane_width + $channel)}]
  set y [expr {$array_y + $row * ($lane_height + $channel)}]
  set orient [expr {$row == 0 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.432] $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# model buffers
# The short arm holds one group for each lane, lanes 3, 2, 1 and 0 from west to east above
# the south strip. A group is a pair of read-ahead macros with the lane's channel between
# them (west MY, east R0, both pin edges facing it), and its write-back macro right above the
# pair, with no rows left between the two.
# Write-back macros of lanes 3 and 1 are MY and those of 2 and 0 are R0, so each neighbouring
# pair faces a shared channel.
set read_macros [macros_of fakeram_256x128]
set write_macros [macros_of fakeram7_64x256]
if {[llength $read_macros] != 8 || [llength $write_macros] != 4} {
  fail "expected 8 read-ahead and 4 write-back macros, found [llength $read_macros] and [llength $write_macros]"
}
set write_master [$db findMaster fakeram7_64x256]
set write_width [microns [$write_master getWidth]]

set arm_x0 [snap [expr {$notch_x + 2.0}] 0.432]
set arm_x1 [expr {$die_width - $margin - 2.0}]
set group_width [snap_down [expr {($arm_x1 - $arm_x0) / 4.0}] 0.432]
set buffer_channel [expr {$group_width - 2 * $read_width}]
if {$buffer_channel < 6.0} {
  fail [format "short arm too narrow: %.2f um between read-ahead macros" $buffer_channel]
}
puts [format "top: buffer groups %.2f um wide, lane channels %.2f um" $group_width $buffer_channel]
set read_y [snap [expr {$margin + $strip + 2.0}] 0.048]
# The write-back macro keeps ten M4 tracks above the pair. Its lowest pin is 0.048 um above
# its edge, which the router cannot reach beside a macro flush below. The gap is well inside
# the tap halo, so no row is left between the two.
set write_y [expr {$read_y + $read_height + 0.480}]

foreach lane {3 2 1 0} slot {0 1 2 3} {
  set group_x [expr {$arm_x0 + $slot * $group_width}]
  set pair [lmap inst $read_macros { expr {[lane_of $inst] == $lane ? $inst : [continue]} }]
  set write [lmap inst $write_macros { expr {[lane_of $inst] == $lane ? $inst : [continue]} }]
  if {[llength $pair] != 2 || [llength $write] != 1} {
    fail "lane $lane has [llength $pair] read-ahead and [llength $write] write-back macros"
  }
  place_macro -macro_name [[lindex $pair 0] getName] -location [list [snap $group_x 0.054] $read_y] -orientation MY
  place_macro -macro_name [[lindex $pair 1] getName] \
    -location [list [snap_down [expr {$group_x + $group_width - $read_width - 0.2}] 0.054] $read_y] -orientation R0
  if {$slot % 2 == 0} {
    place_macro -macro_name [[lindex $write 0] getName] -location [list [snap $group_x 0.054] $write_y] -orientation MY
  } else {
    place_macro -macro_name [[lindex $write 0] getName] \
      -location [list [snap_down [expr {$group_x + $group_width - $write_width - 0.2}] 0.054] $write_y] -orientation R0
  }
  foreach inst [concat $pair $write] {
    $inst setPlacementStatus FIRM
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# outline figures for the later stages
set handle [open $out_dir/outline.tcl w]
foreach name {die_outline core_outline_area notch_x die_notch_y array_y lane_height channel} {
  puts $handle [list set $name [set $name]]
}
close $handle

source flow/lib/scan_swap.tcl
scan_swap
check_macros $macro_orients
save_stage floorplan
