# bgs_lane placed netlist for the equivalence check

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
read_db $out_dir/place.odb
write_verilog $out_dir/netlist.v
