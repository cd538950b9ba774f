# bgs_top, scan shift mode (ps, fF)

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Shift holds scan_en and test_mode high: every flop takes its scan input, every clock gate
# is open and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The functional budgets are kept in absolute terms. At 10 ns they only hold the ports to
# short paths. The scan ports get half the period because the chains cross the die.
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
set core_chains {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_chains $chain
}
set scan_core_in [get_ports [lmap chain $core_chains { string cat scan_in \[ $chain \] }]]
set scan_core_out [get_ports [lmap chain $core_chains { string cat scan_out \[ $chain \] }]]
set_input_delay {*}$outside -max 5000 $scan_core_in
set_input_delay {*}$outside -min 0 $scan_core_in
set_output_delay {*}$outside -max 5000 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out
set_input_delay {*}$fabric -max 5000 [get_ports {scan_in[21]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$fabric -max 5000 [get_ports {scan_out[21]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[21]}]

# resets
# With test_mode high the resets bypass their synchronizers and reach the flops as data,
# driven by the tester on its clock.
set_input_delay {*}$outside -max 5000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 5000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# clock domain crossings
# In shift both clocks come from the tester and no chain crosses between them. The handshake
# paths keep a bound of one shift period, which also covers a reset that enters the other
# domain's synchronizer half a period late.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
