# bgs_top layout settings

set top_module bgs_top
set lane_dir $::env(FLOW_LANE)
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef $lane_dir/bgs_lane.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib $lane_dir/bgs_lane.lib]

# Lanes face their strips (lower row MX, upper row R0). Buffer macros are never turned.
set macro_orients {bgs_lane {MX R0} fakeram_256x128 {MY R0} fakeram7_64x256 {MY R0}}

set signal_layers M2-M7
# The clock is estimated on M5. Left on every layer, the trunk to the upper lanes was routed
# on 100 um of wire for a 37 um span and reached them 100 ps after the lower ones.
set clock_layers M5-M7
set fast_macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib $lane_dir/bgs_lane_ff.lib]

# port buffers
set port_buffer_cell BUFx4f_ASAP7_75t_R

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 25
set sram_masters {fakeram_256x128 fakeram7_64x256}

# Port registers further than this from the mean arrival on global routes get their leaf
# moved. Global routes read the deep branches later than the extracted wires do, so the
# window stays under the 30 ps that the port budgets allow.
set port_clock_window 25

# scan
# Extracted wires carry about four times the capacitance of the placement estimate. At the
# top the scan_en tree, built 30% under its limits on placed wires, read up to 2.5 times its
# placed slew once routed (579 ps against 320), so these trees are built 60% under.
set case_slew_margin 60

# hold
set hold_margin 2

# repair on the routed database
# The flow extracts as sign-off does, via resistances included, so the margins are small.
set routed_hold_margin 1
set routed_slew_margin 10
set routed_setup_margin 3

# routing and filler
# Extracted wires read the top's setup about 25 ps worse than its global routes, so the
# repair on the global routes keeps 30 ps in hand.
set route_setup_margin 30
set route_slew_margin 10
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
