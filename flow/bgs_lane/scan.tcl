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
# The chains' return wires to the port edge and scan_en's loads get their buffers here.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose
report_scan_enable

# checks and reports
estimate_parasitics -placement
check_constraints scan
check_supply scan
report_stage_timing scan
save_stage scan
