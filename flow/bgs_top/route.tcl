# bgs_top detailed routing and filler

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_corner_libraries $macro_lefs $macro_libs $fast_macro_libs
set ::clock_tree_built 1
open_stage groute

# detailed route
# ASAP7's technology LEF has no antenna rules, so there is nothing for antenna repair.
detailed_route -output_drc $out_dir/route.drc.rpt -verbose 1
if {[route_violations $out_dir/route.drc.rpt]} {
  detailed_route -output_drc $out_dir/route.drc.rpt -verbose 1
}
check_route_violations $out_dir/route.drc.rpt
check_antennas -report_file $out_dir/route.antenna.rpt

# filler
# The half-site fillers are barred for logic with the other xp cells, but are needed to
# close odd gaps.
unset_dont_use $filler_cells
filler_placement $filler_cells
global_connect
check_placement -verbose

check_supply route
save_stage route
