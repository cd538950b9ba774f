# bgs_lane abstract for the top: LEF and SS timing model from the placed lane

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
open_stage place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out_dir/bgs_lane.lef
write_timing_model -library_name bgs_lane_ss -cell_name bgs_lane $out_dir/bgs_lane.lib
