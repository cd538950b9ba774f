# bgs_lane layout settings

set top_module bgs_lane
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib]

# Line-buffer macros face the evaluators: west column MY, east column R0.
set macro_orients {fakeram_256x64 {MY R0}}

set signal_layers M2-M6
set utilization 0.46
