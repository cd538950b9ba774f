#!/usr/bin/env bash
# Floorplan and scan checks of both levels, with the open items that are known to fail.
# usage: check_all.sh OUT_DIR ["OPEN ITEMS (level:check ...)"]
# The levels' build folders are build/bgs_lane and build/bgs_top unless CHECK_LANE_DIR and
# CHECK_TOP_DIR name others (a revision's), and CHECK_LANE_FLOORPLAN names the lane's
# floorplan where that folder has none (a revision keeps the base's).
set -uo pipefail

out_dir=$1
open_items=${2:-}
openroad=${OPENROAD:-openroad}
platform=$FLOW_HOME/platforms/asap7
lane_dir=${CHECK_LANE_DIR:-build/bgs_lane}
top_dir=${CHECK_TOP_DIR:-build/bgs_top}
lane_floorplan=${CHECK_LANE_FLOORPLAN:-$lane_dir/floorplan.def}
lane_lefs="$platform/lef/fakeram_256x64.lef"
top_lefs="$platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef $lane_dir/bgs_lane.lef"
mkdir -p "$out_dir"

run() {
  local name=$1 level=$2 def=$3 lefs=$4 checks=$5
  CHECK_LEVEL=$level CHECK_DEF=$def CHECK_LEFS=$lefs CHECK_ONLY=$checks \
    timeout 600 "$openroad" -no_init -exit scripts/check_floorplan.tcl > "$out_dir/$name.log" 2>&1
  grep -E '^(PASS|FAIL|INFO) ' "$out_dir/$name.log" | sed "s/^/$level /" > "$out_dir/$name.results"
  local wanted=0 found
  for check in $checks; do
    [[ $check == placed_utilization ]] || wanted=$((wanted + 1))
  done
  found=$(grep -cE "^$level (PASS|FAIL) " "$out_dir/$name.results")
  if (( found < wanted )); then
    echo "$level FAIL $name: $found of $wanted results, see $out_dir/$name.log" >> "$out_dir/$name.results"
  fi
}

# The placed checks read the last stage that each level has reached, unless CHECK_STAGE
# names one.
last_def() {
  local stage
  for stage in ${CHECK_STAGE:-final route groute hold clock scan place}; do
    if [[ -f $1/$stage.def ]]; then
      echo "$1/$stage.def"
      return
    fi
  done
  echo "$1/${CHECK_STAGE:-place}.def"
}

lane_def=$(last_def "$lane_dir")
top_def=$(last_def "$top_dir")
echo "checks read $lane_floorplan, $lane_def and $top_def"
run lane_floorplan bgs_lane "$lane_floorplan" "$lane_lefs" start_utilization
run lane_layout bgs_lane "$lane_def" "$lane_lefs" "placed_utilization slvt orientation halo pins layers scan"
run top_layout bgs_top "$top_def" "$top_lefs" "channels slvt orientation halo pins layers scan"

# results against the open items
status=0
cat "$out_dir"/{lane_floorplan,lane_layout,top_layout}.results > "$out_dir/results"
while read -r level verdict check detail; do
  item=$level:${check%:}
  if [[ " $open_items " == *" $item "* ]]; then
    if [[ $verdict == PASS ]]; then
      echo "$level $verdict $check $detail"
      echo "  open item $item passes now: take it off the open list"
      status=1
    else
      echo "$level OPEN $check $detail"
    fi
  else
    echo "$level $verdict $check $detail"
    [[ $verdict == FAIL ]] && status=1
  fi
done < "$out_dir/results"
for item in $open_items; do
  grep -qE "^${item%%:*} (PASS|FAIL) ${item#*:}:" "$out_dir/results" || { echo "open item $item gave no result"; status=1; }
done
exit $status
