# bgs_top abstract: LEF and a timing model at one corner from the routed top

source flow/lib/flow.tcl
source flow/$level/setup.tcl

# Each corner's model reads the lane's model of the same corner. The layout stages read the
# lane's SS model, which would give the TT and FF models of the top the lane's slow arcs.
set lane_view [dict get {SS bgs_lane.lib TT bgs_lane_tt.lib FF bgs_lane_ff.lib} [flow_corner]]
set macro_libs [lmap lib $macro_libs {
  expr {[file tail $lib] eq "bgs_lane.lib" ? "$lane_dir/$lane_view" : $lib}
}]

read_libraries $macro_lefs $macro_libs
set ::clock_tree_built 1
open_stage final
read_spef $out_dir/final.spef

# The SS session also writes the LEF. Other corners only add their timing model.
set corner [flow_corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/bgs_top.lef
  write_timing_model -library_name bgs_top_ss -cell_name bgs_top $out_dir/bgs_top.lib
} else {
  set name bgs_top_[string tolower $corner]
  write_timing_model -library_name $name -cell_name bgs_top $out_dir/$name.lib
}
