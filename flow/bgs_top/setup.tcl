# bgs_top layout settings

set top_module bgs_top
set lane_dir $::env(FLOW_LANE)
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef $lane_dir/bgs_lane.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib $lane_dir/bgs_lane.lib]

# Lanes face their strips (lower row MX, upper row R0). Buffer macros are never turned.
set macro_orients {bgs_lane {MX R0} fakeram_256x128 {MY R0} fakeram7_64x256 {MY R0}}

set signal_layers M2-M7
