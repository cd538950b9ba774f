#!/bin/bash
# Runs the bench on the design with one output fault at a time, then on copies of the RTL with
# one case of tests/cases applied each, and expects each run to fail.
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
# RTL cases: a patched copy of one RTL file, the run that must fail and the text of its
# first failure
for entry in "bench_merge_skid_no_reset:reset_clk:result beat .* with none expected"; do
  name=${entry%%:*}
  rest=${entry#*:}
  test=${rest%%:*}
  pattern=${rest#*:}
  patch_file=$(ls tests/cases/$name/*.patch)
  target=$(sed -n '1s/^--- //p' $patch_file)
  mkdir -p $work/$name
  copy=$work/$name/$(basename $target)
  patch -s -o - $target $patch_file > $copy || { echo "$name: patch does not apply"; missed=1; continue; }
  sed "s#^$target\$#$copy#" tb/top/bgs_top_tb.f > $work/$name/files.f
  grep -qx "$copy" $work/$name/files.f || { echo "$name: $target is not in the file list"; missed=1; continue; }
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +incdir+tb/top \
    --top-module bgs_top_tb -f $work/$name/files.f --Mdir $work/$name/obj -o sim > $work/$name/build.log 2>&1 || {
    echo "$name: build failed, see $work/$name/build.log"
    missed=1
    continue
  }
  $work/$name/obj/sim +test=$test > $work/$name/$test.log 2>&1
  first=$(grep -m1 'BENCH FAIL' $work/$name/$test.log)
  if [ -z "$first" ]; then
    echo "$name: not caught by $test"
    missed=1
  elif ! grep -Eq "$pattern" <<< "$first"; then
    echo "$name: $test fails, but not as expected: $first"
    missed=1
  else
    echo "$name: $first"
  fi
done
exit $missed
