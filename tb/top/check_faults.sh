#!/bin/bash
# Runs the bench on the design with one output fault at a time and expects each run to fail.
set -u
cd "$(dirname "$0")/../.."
work=build/top_bench/faults
rm -rf $work
mkdir -p $work

# The design's top is renamed so that the fault wrapper can take its name.
sed 's/^module bgs_top$/module bgs_top_core/' rtl/top/bgs_top.sv > $work/bgs_top_core.sv
sed "s#^rtl/top/bgs_top.sv\$#$work/bgs_top_core.sv\ntb/top/bgs_top_fault.sv#" tb/top/bgs_top_tb.f > $work/files.f
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +incdir+tb/top \
  --top-module bgs_top_tb -f $work/files.f --Mdir $work/obj -o sim > $work/build.log 2>&1 || {
  echo "build failed, see $work/build.log"
  exit 1
}

missed=0
for entry in none:registers ar_drop:frames araddr:frames arlen:frames rready:frames \
             awaddr:registers wdata:registers wlast:registers bready:registers \
             tready_reset:registers res_bitrev:registers res_tid:registers \
             res_tlast:registers hrdata:registers; do
  fault=${entry%%:*}
  test=${entry##*:}
  $work/obj/sim +test=$test +fault=$fault > $work/$fault.log 2>&1
  first=$(grep -m1 'BENCH FAIL' $work/$fault.log)
  if [ "$fault" = none ]; then
    grep -q '^BENCH PASS' $work/$fault.log || { echo "no fault: run failed: $first"; missed=1; }
    echo "none: passes"
  elif [ -z "$first" ]; then
    echo "$fault: not caught"
    missed=1
  else
    echo "$fault: $first"
  fi
done
exit $missed
