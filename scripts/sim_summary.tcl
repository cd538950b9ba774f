#!/usr/bin/env tclsh
# One PASS or FAIL line for a set of check runs
#
# usage: sim_summary.tcl CHECK TAG LOG[:fail[:PATTERN]] ...
#
# A run passes when its exit code is 0 and its log holds "TAG PASS" and no "TAG FAIL".
# A log marked :fail is a bad input and must fail, with PATTERN in its log where one is
# given, so that a run that failed for another reason (a missing file) is not taken.
# A missing log or exit code fails.

lassign $argv check tag
set runs [lrange $argv 2 end]
if {[llength $runs] == 0} {
  puts "$check: FAIL: no runs given"
  exit 1
}

set misses 0
foreach run $runs {
  set expect pass
  set reason ""
  if {[regexp {^(.*?):fail(?::(.*))?$} $run -> path reason]} {
    set expect fail
    set run $path
  }
  set name [file rootname [file tail $run]]
  set rc_file "[file rootname $run].rc"
  set seconds_file "[file rootname $run].seconds"

  set outcome ""
  set detail ""
  unset -nocomplain text
  if {![file exists $run] || ![file exists $rc_file]} {
    set outcome FAIL
    set detail "no log or exit code ($run)"
  } else {
    set channel [open $rc_file]
    set rc [string trim [read $channel]]
    close $channel
    set channel [open $run]
    set text [read $channel]
    close $channel
    set pass_lines [regexp -all -line -- "$tag PASS" $text]
    set fail_line ""
    regexp -line -- "$tag FAIL.*$" $text fail_line
    set tool_fail ""
    regexp -line -- {sim-scan: FAIL.*$} $text tool_fail
    if {$rc eq "0" && $pass_lines == 1 && $fail_line eq ""} {
      set outcome PASS
      regexp -line -- "$tag PASS.*$" $text detail
    } else {
      set outcome FAIL
      if {$fail_line ne ""} {
        set detail $fail_line
      } elseif {$tool_fail ne ""} {
        set detail $tool_fail
      } elseif {$rc eq "124"} {
        set detail "timed out"
      } else {
        set detail "exit code $rc, no $tag line (see $run)"
      }
    }
  }

  set seconds "?"
  if {[file exists $seconds_file]} {
    set channel [open $seconds_file]
    set seconds [string trim [read $channel]]
    close $channel
  }
  set detail [string trim [regsub {^(ERROR: \S+: )} $detail ""]]
  set findings {}
  if {$outcome eq "FAIL" && [info exists text]} {
    set findings [regexp -all -inline -line -- {^(?:unknown: |chain \d+: expected |problem: ).*$} $text]
  }
  if {$expect eq "fail"} {
    puts [format "  %-24s %s as it must on a bad input (%s s): %s" $name $outcome $seconds $detail]
    if {$outcome ne "FAIL"} {
      incr misses
    } elseif {$reason ne "" && ![regexp -- $reason $text]} {
      puts "      but not for the reason it must show: $reason"
      incr misses
    }
  } else {
    puts [format "  %-24s %s (%s s): %s" $name $outcome $seconds $detail]
    if {$outcome ne "PASS"} {
      incr misses
    }
  }
  foreach finding [lrange $findings 0 19] {
    puts "      $finding"
  }
}

if {$misses == 0} {
  puts "$check: PASS ([llength $runs] runs)"
  exit 0
}
puts "$check: FAIL ($misses of [llength $runs] runs not as expected)"
exit 1
