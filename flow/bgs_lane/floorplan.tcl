# bgs_lane floorplan

source flow/lib/flow.tcl
source flow/lib/scan_swap.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
read_verilog $::env(FLOW_NETLIST)
link_design $top_module
read_constraints
dont_use_cells

# core size
# The line-buffer macros stand in two columns of four, so the core is as tall as one
# column (4 x 42 um and three gaps) plus one track step to put their M4 pins on track.
# The width then follows from the scan-inserted cell area at the starting utilization.
set row_height 0.270
set site_width 0.054
set core_space 0.540
set macro_pitch 0.048

# A macro's lowest pin is 0.048 um above its edge, too near the obstruction of a macro
# flush below it for the router to reach, so stacked macros keep ten M4 tracks apart.
set macro_gap 0.480

set block [ord::get_db_block]
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
if {[llength $macros] != 8} {
  fail "expected eight line-buffer macros, found [llength $macros]"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {8 * $macro_width * $macro_height}]

set cell_area [scan_cell_area]
set rows [expr {int(ceil((4 * $macro_height + 3 * $macro_gap + $macro_pitch) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {($cell_area / $utilization + $macro_area) / $core_height}]
set sites [expr {int(ceil($core_width / $site_width))}]
puts [format "lane core: %.1f um2 of cells want %d rows x %d sites (%.2f x %.2f um)" \
  $cell_area $rows $sites [expr {$sites * $site_width}] $core_height]

# The outline was frozen at RTL freeze, so later changes of the cell area move the
# utilization and leave the outline.
set sites $frozen_sites
puts [format "lane core: frozen at %d sites (%.2f um), %.1f%% starting utilization" $sites \
  [expr {$sites * $site_width}] [expr {100.0 * $cell_area / ($sites * $site_width * $core_height - $macro_area)}]]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_space
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# line-buffer macros
# Macros 0 to 3 go up the west column, 4 to 7 up the east one, flush with the core edge.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set column_y [expr {ceil($core_y0 / $macro_pitch) * $macro_pitch}]
foreach inst $macros {
  set index [lsearch -exact $macros $inst]
  set y [expr {$column_y + ($index % 4) * ($macro_height + $macro_gap)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x1 - $macro_width}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

scan_swap
check_macros $macro_orients
save_stage floorplan
