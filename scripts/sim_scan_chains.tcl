#!/usr/bin/env tclsh
# Chain lengths and inversion parity from scan_chains.tsv, written as a testbench include
#
# usage: sim_scan_chains.tcl LEVEL CHAIN_COUNT TSV OUT_SVH [LANE_TSV]

proc fail {message} {
  puts stderr "sim-scan: FAIL: $message"
  exit 1
}

proc read_chains {path} {
  if {![file exists $path]} {
    fail "$path not found: the chains of this level are not stitched yet"
  }
  set channel [open $path]
  set rows {}
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {$line_number == 1 && [lindex $fields 0] eq "chain"} {
      continue
    }
    lassign $fields chain position instance inverted
    if {[llength $fields] != 4 || ![string is integer -strict $chain] ||
        ![string is integer -strict $position] || $inverted ni {0 1}} {
      fail "$path:$line_number: cannot read '$line'"
    }
    lappend rows [list $chain $position $instance $inverted]
  }
  close $channel
  if {[llength $rows] == 0} {
    fail "$path lists no flops"
  }
  return $rows
}

# Positions must be distinct within a chain, so that a dropped or doubled row shows.
proc chain_table {path rows} {
  set table [dict create]
  foreach row $rows {
    lassign $row chain position instance inverted
    if {[dict exists $table $chain $position]} {
      fail "$path: chain $chain has position $position twice"
    }
    dict set table $chain $position [list $instance $inverted]
  }
  dict for {chain positions} $table {
    set sorted [lsort -integer [dict keys $positions]]
    set first [lindex $sorted 0]
    if {[lindex $sorted end] - $first + 1 != [llength $sorted]} {
      fail "$path: chain $chain has gaps in its positions ($first to [lindex $sorted end], [llength $sorted] rows)"
    }
  }
  return $table
}

# Each chain ends in a row for its scan output port, whose inverted column is the parity
# seen there. The flop count is the number of rows before it.
proc chain_figures {path table chain} {
  if {![dict exists $table $chain]} {
    return {0 0}
  }
  set positions [dict get $table $chain]
  set last [lindex [lsort -integer [dict keys $positions]] end]
  lassign [dict get $positions $last] instance inverted
  if {![string match "*scan_out*" $instance]} {
    fail "$path: chain $chain ends in $instance, not in its scan output row"
  }
  return [list [expr {[dict size $positions] - 1}] $inverted]
}

lassign $argv level chain_count tsv out_svh lane_tsv
if {$out_svh eq ""} {
  fail "usage: sim_scan_chains.tcl LEVEL CHAIN_COUNT TSV OUT_SVH \[LANE_TSV\]"
}

set table [chain_table $tsv [read_chains $tsv]]
set lane_table {}
if {$level eq "bgs_top"} {
  if {$lane_tsv eq ""} {
    fail "the top's chains 0 to 15 need the lane's scan_chains.tsv"
  }
  set lane_table [chain_table $lane_tsv [read_chains $lane_tsv]]
}

foreach chain [dict keys $table] {
  if {$chain < 0 || $chain >= $chain_count} {
    fail "$tsv: chain $chain is outside 0 to [expr {$chain_count - 1}]"
  }
}

# Chain 4 n + k of the top runs through chain k of lane n. Rows of the top's own table
# that name a lane flop already count it, so the lane's figures are added only when the
# top lists no lane instance on that chain.
set lengths {}
set parities {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [chain_figures $tsv $table $chain] length parity
  if {$level eq "bgs_top" && $chain < 16} {
    set names {}
    if {[dict exists $table $chain]} {
      set names [lmap element [dict values [dict get $table $chain]] { lindex $element 0 }]
    }
    if {[lsearch -glob $names "u_lane*"] < 0} {
      lassign [chain_figures $lane_tsv $lane_table [expr {$chain % 4}]] lane_length lane_parity
      incr length $lane_length
      set parity [expr {$parity ^ $lane_parity}]
    }
  }
  if {$length == 0} {
    fail "chain $chain has no flops in $tsv"
  }
  lappend lengths $length
  lappend parities $parity
}

file mkdir [file dirname $out_svh]
set channel [open $out_svh w]
puts $channel "// Written by scripts/sim_scan_chains.tcl from $tsv"
if {$level eq "bgs_top"} {
  puts $channel "`define SCAN_TOP"
}
puts $channel "localparam string SCAN_LEVEL = \"$level\";"
puts $channel "localparam int N_CHAINS = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[N_CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTED \[N_CHAINS\] = '{[join $parities {, }]};"
close $channel
puts "$level: [llength $lengths] chains, lengths [join $lengths { }]"
