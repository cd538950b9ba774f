# bgs_top scan chains

source flow/lib/flow.tcl
source flow/lib/scan_stitch.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
open_stage place

# lane chains
# Chains 0 to 15 run through the lanes and are wired in the RTL: top scan_in[4n+k] feeds
# lane n's chain k, whose end drives top scan_out[4n+k]. The table lists their flops under
# the lane's instance name.
set rows {}
set handle [open $lane_dir/scan_chains.tsv]
gets $handle
set lane_rows [lmap line [split [string trim [read $handle]] \n] { split $line \t }]
close $handle
foreach lane {0 1 2 3} {
  foreach row $lane_rows {
    lassign $row chain position instance inverted
    set top_chain [expr {4 * $lane + $chain}]
    if {[string match scan_out* $instance]} {
      set instance "scan_out\[$top_chain\]"
    } else {
      set instance u_lane$lane/$instance
    }
    lappend rows [list $top_chain $position $instance $inverted]
  }
}

# own chains
# Five chains for the clk domain (16 to 20) and one for hclk (21), from the scan ports on
# the south edge of the tall arm, in bands of 5 um.
set chain 16
foreach {clock count} {clk 5 hclk 1} {
  foreach names [order_chains [scan_flops $clock] $count 5.0 south] {
    stitch_chain $chain $names "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend rows {*}[chain_rows $chain $names "scan_out\[$chain\]"]
    puts "scan: chain $chain ($clock) has [llength $names] flops"
    incr chain
  }
}
write_chain_table $out_dir/scan_chains.tsv $rows
global_connect

# scan enable tree and chain wires
# Each lane's scan_en and test_mode pins get a buffer beside them, and the trees keep a
# margin for the routed wires.
buffer_block_case_pins $port_buffer_cell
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
