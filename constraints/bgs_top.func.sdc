# bgs_top, functional mode (ps, fF)

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Both are held low in functional operation: the reset synchronizers are in use and every
# flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The model buffers have a typical view only, so they carry 10% either way.
set buffer_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $buffer_macros
set_timing_derate -late -cell_delay 1.10 $buffer_macros

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# AXI4 master
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 470 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 470 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# pixel streams
set pixel_in [get_ports pix* -filter "direction == input"]
set pixel_out [get_ports pix* -filter "direction == output"]
set_input_delay {*}$outside -max 380 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 380 $pixel_out
set_output_delay {*}$outside -min 0 $pixel_out

# result stream
set result_in [get_ports res_* -filter "direction == input"]
set result_out [get_ports res_* -filter "direction == output"]
set_input_delay {*}$outside -max 330 $result_in
set_input_delay {*}$outside -min 0 $result_in
set_output_delay {*}$outside -max 330 $result_out
set_output_delay {*}$outside -min 0 $result_out

# AHB-Lite slave
set ahb_in [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 1100 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1100 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan ports
# Chains 0 to 20 shift on clk and chain 21 on hclk. With scan_en held low a scan input
# reaches no register's data and a scan output carries no value, but the lane's timing
# model has plain arcs to and from its scan pins. The ports therefore get only 50 ps of
# outside delay here, since a chain through an upper lane needs about 400 um of wire each
# way, and the shift mode times the chains.
set core_chains {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_chains $chain
}
set scan_core_in [get_ports [lmap chain $core_chains { string cat scan_in \[ $chain \] }]]
set scan_core_out [get_ports [lmap chain $core_chains { string cat scan_out \[ $chain \] }]]
set_input_delay {*}$outside -max 50 $scan_core_in
set_input_delay {*}$outside -min 0 $scan_core_in
set_output_delay {*}$outside -max 50 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out
set_input_delay {*}$fabric -max 50 [get_ports {scan_in[21]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$fabric -max 50 [get_ports {scan_out[21]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[21]}]

# resets
# rst_n is asynchronous to both clocks and enters a two-flop synchronizer. It keeps a bound
# of one clk period from the pin, and hold is not checked because the synchronizer resolves
# a late or early edge either way.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn may fall at any time and enters only the hclk reset synchronizer. It is released
# at most 1.1 ns after a rising hclk edge, as the fabric's inputs are, and the bound of
# 1.4 ns makes the release reach the first flop by the next edge, so the register block
# leaves reset in time for a transfer in the first cycle after release. Hold is not checked
# because the synchronizer resolves an early edge either way.
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 1400 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clock domain crossings
# Configuration and status cross in toggle handshakes that hold their data stable until the
# synchronized toggle is seen, two or more cycles of the receiving clock later. A bound of one
# clk period on every crossing path, without clock latency, keeps the data ahead of the toggle,
# and hold does not apply across the asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
