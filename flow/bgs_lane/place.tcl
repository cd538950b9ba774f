# bgs_lane pins and placement

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
open_stage pdn

# pins
# Every signal pin is on the north edge, the port edge. The clock enters at its middle.
set block [ord::get_db_block]
set signal_pins [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk" ? [continue] : [$bterm getName]}
}]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names $signal_pins -region top:*
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks

source flow/$level/eco.tcl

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
