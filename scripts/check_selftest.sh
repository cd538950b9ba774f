#!/usr/bin/env bash
# Runs each floorplan check on its bad input from tests/cases/check_* and expects it to fail.
# A case mutates a built DEF with mutate.sed or mutate.awk (which reads the DEF twice), or
# gives its own input.def.
set -uo pipefail

out_dir=${1:-build/check_selftest}
openroad=${OPENROAD:-openroad}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out_dir"

lefs_of() {
  case $1 in
    bgs_lane) echo "$platform/lef/fakeram_256x64.lef" ;;
    bgs_top) echo "$platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef build/bgs_lane/bgs_lane.lef" ;;
  esac
}

passed=0
failed=0
for case_dir in tests/cases/check_*/; do
  name=$(basename "$case_dir")
  level= check= source= input= setup= expect=FAIL
  source "$case_dir/case.conf"
  log=$out_dir/$name.log

  # bad input
  if [[ -z $input && ! -f $case_dir/mutate.sed && ! -f $case_dir/mutate.awk ]]; then
    input=$source
  elif [[ -z $input ]]; then
    input=$out_dir/$name.def
    if [[ ! -f $source ]]; then
      echo "FAIL $name: no $source to mutate"
      failed=$((failed + 1))
      continue
    fi
    if [[ -f $case_dir/mutate.sed ]]; then
      sed -f "$case_dir/mutate.sed" "$source" > "$input"
    else
      awk -f "$case_dir/mutate.awk" "$source" "$source" > "$input"
    fi
    if cmp -s "$source" "$input"; then
      echo "FAIL $name: the mutation changed nothing in $source"
      failed=$((failed + 1))
      continue
    fi
  fi

  env CHECK_LEVEL="$level" CHECK_DEF="$input" CHECK_ONLY="$check" CHECK_LEFS="$(lefs_of "$level")" \
    ${setup:+CHECK_SETUP="$setup"} timeout 300 "$openroad" -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1
  status=$?
  result=$(grep -E "^(PASS|FAIL) $check:" "$log" | head -1)
  if [[ $expect == FAIL && $status -eq 1 && $result == "FAIL $check:"* ]] ||
     [[ $expect == PASS && $status -eq 0 && $result == "PASS $check:"* ]]; then
    echo "ok $name: ${result:-no result line}"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $expect, exit $status, ${result:-no result line} (see $log)"
    failed=$((failed + 1))
  fi
done
echo "check selftest: $passed of $((passed + failed)) cases as expected"
[[ $failed -eq 0 ]]
