# bgs_top pins and placement

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
open_stage pdn

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  if {![llength $found]} {
    fail "no port matches $pattern"
  }
  return $found
}

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# pins by interface
# AXI4 on the short arm's south edge, clk and rst_n where the arms meet, test ports on the
# tall arm's south edge, pixels on the west edge beside their lane row, AHB-Lite with hclk
# and hresetn on the tall arm's north edge.
set_io_pin_constraint -pin_names [ports axi_*] -region bottom:[span [expr {$notch_x + 2}] [expr {$die_width - 2}]]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[span [expr {$notch_x - 3}] [expr {$notch_x + 1}]]
set_io_pin_constraint -pin_names [concat test_mode scan_en [ports scan_in*] [ports scan_out*]] \
  -region bottom:[span 2 [expr {$notch_x - 6}]]
set lower_row [span $array_y [expr {$array_y + $lane_height}]]
set upper_row [span [expr {$array_y + $lane_height + $channel}] [expr {$array_y + 2 * $lane_height + $channel}]]
set_io_pin_constraint -pin_names [concat [ports pix0_*] [ports pix1_*]] -region left:$lower_row
set_io_pin_constraint -pin_names [concat [ports pix2_*] [ports pix3_*]] -region left:$upper_row
set_io_pin_constraint -pin_names [concat [ports ahb_*] hclk hresetn] -region top:[span 2 [expr {$notch_x - 2}]]

# The results leave on the notch's vertical edge, which is no outer edge of the die, so each
# pin is placed on its own M4 track there, four tracks apart, from the middle of the edge.
# Each pin ends 0.1 um short of the edge. Against the edge, the area outside the notch is
# an obstruction to the router and every pin broke its end-of-line spacing.
set results [lsort -dictionary [ports res_*]]
set track 0.048
set first_y [expr {($die_notch_y + $die_height) / 2 - [llength $results] * 2 * $track}]
set first_y [expr {0.012 + round(($first_y - 0.012) / $track) * $track}]
foreach port $results {
  set index [lsearch -exact $results $port]
  place_pin -pin_name $port -layer M4 -location [list [expr {$notch_x - 0.2}] [expr {$first_y + 4 * $index * $track}]] \
    -pin_size {0.2 0.024}
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks

# global placement
global_placement -timing_driven -density 0.65

# port buffers
# Sign-off wants a cell between every switching port and the logic. The scan ports get
# theirs when the chains are stitched.
buffer_ports -buffer_cell $port_buffer_cell

# repair and legalization
# The ports held by case analysis are freed for the repair, so their nets get trees too.
estimate_parasitics -placement
free_case_ports
repair_design
hold_case_ports
detailed_placement

# setup repair
# repair_design sizes the buffers on long wires for slew alone, which left the top's strip
# wires at about 1.3 ps/um where sized repeaters give 0.4. One setup repair on the placed
# wires, with ideal clocks, brings them to what the path itself needs.
estimate_parasitics -placement
report_stage_timing legal
repair_timing -setup
detailed_placement
check_placement -verbose

# checks and reports
estimate_parasitics -placement
check_constraints place
check_macros $macro_orients
check_supply place
report_stage_timing place
run_hook place_reports
report_design_area
save_stage place
