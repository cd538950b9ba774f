#!/usr/bin/env bash
# Top netlist against the top RTL with eqcheck, lanes as black boxes; only exit 0 passes.
# usage: top_equiv.sh NETLIST "LIBERTY FILES" OUT_DIR RTL_FILES...
# EQUIV_SDC and EQUIV_SYNTH name the SDC and the netlist of the flow's synthesis of the same
# RTL, which gives the proof its hints.
set -euo pipefail

netlist=$1
libs=$2
out_dir=$3
shift 3
rtl=("$@")
here=$(dirname "$(realpath "$0")")
threads=${THREADS:-2}
budget=${EQUIV_BUDGET_S:-1800}
sdc=${EQUIV_SDC:?}
flow_synth=${EQUIV_SYNTH:?}
box=bgs_lane

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below.
[[ -f $netlist ]] || { echo "top-equiv: no netlist $netlist"; exit 1; }
[[ -f $flow_synth ]] || { echo "top-equiv: no synthesis netlist $flow_synth"; exit 1; }
out_dir=$(realpath -m "$out_dir")
rm -rf "$out_dir"
mkdir -p "$out_dir/in/synth"

# reference without the scan outputs, the lanes as boxes
lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top bgs_top "${lib_options[@]}" --blackbox $box --remove-port scan_out \
  --findings "$out_dir/in/ref.findings" -o "$out_dir/in/ref.v" "${rtl[@]}" > "$out_dir/ref.log" 2>&1 \
  || { tail -20 "$out_dir/ref.log"; echo "top-equiv: the reference was not written"; exit 1; }
awk '{ print $1 }' "$out_dir/in/ref.findings" | sort | uniq -c | sed 's/^/reference findings: /'

# hints from a second synthesis, which must give the flow's netlist byte for byte
SYNTH_TOP=bgs_top SYNTH_SDC=$sdc SYNTH_RTL="${rtl[*]}" SYNTH_LIBS=$libs SYNTH_BLACKBOX=$box \
  SYNTH_OUT=$out_dir/in/synth SYNTH_STAGES=$out_dir/in/stages SYNTH_THREADS=$threads \
  gatesyn "$here/synth_stages.tcl" > "$out_dir/synth.log" 2>&1 \
  || { tail -20 "$out_dir/synth.log"; echo "top-equiv: the hint synthesis failed"; exit 1; }
if ! cmp -s "$out_dir/in/synth/synth.v" "$flow_synth"; then
  echo "top-equiv: the hint synthesis differs from $flow_synth"
  exit 1
fi
echo "hints: $(ls "$out_dir/in/stages" | wc -l) stage files, synthesis identical to $flow_synth"

# netlist copy with scan_out made internal, as in the reference
perl -0pe 's/\n    scan_out,//; s/,\n    scan_out\);/);/; s/\n output \[(\d+):0\] scan_out;/\n wire [$1:0] scan_out;/' \
  "$netlist" > "$out_dir/in/net.v"
if grep -q '^ output .*scan_out;' "$out_dir/in/net.v"; then
  echo "top-equiv: scan_out is still a port of the netlist copy"
  exit 1
fi

# job
lib_list=$(printf "'%s', " $libs)
sed -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$here/top.job.in" > "$out_dir/job.yaml"

cd "$out_dir"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
grep -E "Verdict" run.log | tail -1
exit $status
