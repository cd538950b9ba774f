# bgs_lane, scan shift mode (ps, fF)

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Shift holds scan_en and test_mode high: every flop takes its scan input and every clock
# gate is open.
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

# The line-buffer macros have a typical view only, so they carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port budgets
# The functional budgets are kept in absolute terms. At 10 ns they only hold the ports
# to short paths. The scan ports get half the period because the chains run along the
# whole lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, from the top's reset synchronizer
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# pixel stream
set pixel_in [get_ports {pix_valid pix_data[*] pix_user pix_last pix_cut}]
set_input_delay {*}$outside -max 500 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 500 [get_ports pix_credit]
set_output_delay {*}$outside -min 0 [get_ports pix_credit]

# model read
set model_in [get_ports {mdl_rd_valid mdl_rd_data[*] mdl_wr_credit}]
set_input_delay {*}$outside -max 500 $model_in
set_input_delay {*}$outside -min 0 $model_in
set model_out [get_ports {mdl_rd_credit mdl_wr_valid mdl_wr_data[*] mdl_wr_end}]
set_output_delay {*}$outside -max 500 $model_out
set_output_delay {*}$outside -min 0 $model_out

# results
set_input_delay {*}$outside -max 500 [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]
set result_out [get_ports {res_valid res_data[*] res_user res_last}]
set_output_delay {*}$outside -max 500 $result_out
set_output_delay {*}$outside -min 0 $result_out

# configuration and status
set config_in [get_ports {cfg_*}]
set_input_delay {*}$outside -max 500 $config_in
set_input_delay {*}$outside -min 0 $config_in
set status_out [get_ports {sts_*}]
set_output_delay {*}$outside -max 500 $status_out
set_output_delay {*}$outside -min 0 $status_out

# scan ports
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
