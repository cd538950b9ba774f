# bgs_top abstract: LEF and a timing model at one corner from the routed top

source flow/lib/flow.tcl
source flow/$level/setup.tcl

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
