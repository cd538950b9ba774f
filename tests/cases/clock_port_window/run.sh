#!/usr/bin/env bash
# Clock report on inputs that it must reject
# usage: tests/cases/clock_port_window/run.sh OUT_DIR [MAKE VARIABLES...]
# Extra make variables (LANE, TOP_FINAL_DEF, TOP_SPEF and so on) point the runs at other layouts.
set -uo pipefail

out_dir=${1:?usage: run.sh OUT_DIR [MAKE VARIABLES...]}
shift
runs="bgs_lane.func bgs_lane.shift bgs_top.func bgs_top.shift"

# $1 case name, $2 pattern its logs must show, then make variables
run_case() {
  local name=$1 pattern=$2 run logs=()
  shift 2
  make --no-print-directory report-clocks SIM="$out_dir/$name" "$@" > "$out_dir/$name.make.log" 2>&1
  for run in $runs; do
    logs+=("$out_dir/$name/clocks/$run.log:fail:$pattern")
  done
  tclsh scripts/sim_summary.tcl "clocks-$name" CLOCK-REPORT "${logs[@]}"
}

# A window of 1 ps, which no tree meets, and a window that is not a number.
# Layouts that are missing, so the report cannot run.
mkdir -p "$out_dir"
status=0
run_case window_1ps "beyond 1 ps of the mean" "$@" REPORT_PORT_WINDOW=1 || status=1
run_case window_text "port window 'none' is not a positive number" "$@" REPORT_PORT_WINDOW=none || status=1
run_case no_layout "not found" "$@" LANE_FINAL_DEF="$out_dir/no_such.def" TOP_FINAL_DEF="$out_dir/no_such.def" || status=1
exit $status
