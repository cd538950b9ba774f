# bgs_lane layout settings

set top_module bgs_lane
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib]

# Line-buffer macros face the evaluators: west column MY, east column R0.
set macro_orients {fakeram_256x64 {MY R0}}

set signal_layers M2-M6
set utilization 0.46
# outline at RTL freeze, 92.45 x 170.64 um
set frozen_sites 1692

# port buffers
set port_buffer_cell BUFx4f_ASAP7_75t_R

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 25

# scan
# Extracted wires carry about four times the capacitance of the placement estimate. At the
# top the scan_en tree, built 30% under its limits on placed wires, read up to 2.5 times its
# placed slew once routed (579 ps against 320), so these trees are built 60% under.
set case_slew_margin 60

# hold
set hold_margin 6

# repair on the routed database
# The lane keeps its hold margin for the top's flat timing.
set routed_hold_margin 6
set routed_slew_margin 10
set routed_setup_margin 3

# routing and filler
set route_setup_margin 0
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
