# bgs_lane scan chains

source flow/lib/flow.tcl
source flow/lib/scan_stitch.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
open_stage place

# chains by location
# Four chains on clk, from scan_in[k] to scan_out[k] on the north edge, in bands of 5 um.
set chains [order_chains [scan_flops clk] 4 5.0 north]
set rows {}
set chain 0
foreach names $chains {
  stitch_chain $chain $names "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend rows {*}[chain_rows $chain $names "scan_out\[$chain\]"]
  puts "scan: chain $chain has [llength $names] flops"
  incr chain
}
write_chain_table $out_dir/scan_chains.tsv $rows
global_connect

# scan enable tree and chain wires
# The chains' return wires to the port edge and the trees of scan_en and test_mode get
# their buffers here. The trees keep a margin for the routed wires.
estimate_parasitics -placement
free_case_ports
repair_design
hold_case_ports
repair_case_trees $case_slew_margin
detailed_placement
check_placement -verbose
report_scan_enable
estimate_parasitics -placement
report_case_nets scan

# checks and reports
estimate_parasitics -placement
check_constraints scan
check_supply scan
report_stage_timing scan
save_stage scan
