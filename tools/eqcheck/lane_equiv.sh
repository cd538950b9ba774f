#!/usr/bin/env bash
# Lane netlist against the lane RTL with eqcheck; only exit 0 passes.
# usage: lane_equiv.sh NETLIST "LIBERTY FILES" OUT_DIR RTL_FILES...
# EQUIV_SDC and EQUIV_SYNTH name the SDC and the netlist of the flow's synthesis.
set -euo pipefail

netlist=$1
libs=$2
out_dir=$3
shift 3
rtl=("$@")
here=$(dirname "$(realpath "$0")")
threads=${THREADS:-3}
budget=${EQUIV_BUDGET_S:-1800}
sdc=${EQUIV_SDC:?}
flow_synth=${EQUIV_SYNTH:?}

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below.
[[ -f $netlist ]] || { echo "lane-equiv: no netlist $netlist"; exit 1; }
[[ -f $flow_synth ]] || { echo "lane-equiv: no synthesis netlist $flow_synth"; exit 1; }
out_dir=$(realpath -m "$out_dir")
rm -rf "$out_dir"
mkdir -p "$out_dir/in/synth"

# reference without the scan outputs
lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top bgs_lane "${lib_options[@]}" --remove-port scan_out \
  --findings "$out_dir/in/ref.findings" -o "$out_dir/in/ref.v" "${rtl[@]}" > "$out_dir/ref.log" 2>&1 \
  || { tail -20 "$out_dir/ref.log"; echo "lane-equiv: the reference was not written"; exit 1; }
awk '{ print $1 }' "$out_dir/in/ref.findings" | sort | uniq -c | sed 's/^/reference findings: /'

# hints
# A second synthesis with the flow's inputs and options keeps its inner stages for the
# search. Hints are never believed, but stages of another netlist do not help, so the run
# must give the flow's netlist byte for byte.
SYNTH_TOP=bgs_lane SYNTH_SDC=$sdc SYNTH_RTL="${rtl[*]}" SYNTH_LIBS=$libs SYNTH_BLACKBOX= \
  SYNTH_OUT=$out_dir/in/synth SYNTH_STAGES=$out_dir/in/stages SYNTH_THREADS=$threads \
  gatesyn "$here/synth_stages.tcl" > "$out_dir/synth.log" 2>&1 \
  || { tail -20 "$out_dir/synth.log"; echo "lane-equiv: the hint synthesis failed"; exit 1; }
if ! cmp -s "$out_dir/in/synth/synth.v" "$flow_synth"; then
  echo "lane-equiv: the hint synthesis differs from $flow_synth"
  exit 1
fi
echo "hints: $(ls "$out_dir/in/stages" | wc -l) stage files, synthesis identical to $flow_synth"

# netlist copy
# The scan outputs become internal wires, as in the reference. Until the chains are stitched
# every SI pin is open, which eqcheck refuses, so the copy ties each open SI low. With
# scan_en held at 0 no SI value reaches a flop.
awk -v count_file="$out_dir/in/tied_si.count" '
  /^    scan_out,$/ { next }
  /^ output \[[0-9]+:0\] scan_out;$/ { sub(/output/, "wire"); print; next }
  /^ SDF[HL]x[0-9]_ASAP7_75t_[A-Z]+ / { statement = $0; in_flop = 1 }
  in_flop && statement != $0 { statement = statement "\n" $0 }
  in_flop {
    if ($0 ~ /\);$/) {
      if (statement !~ /\.SI\(/) { sub(/ \(/, " (.SI(1'"'"'b0),\n    ", statement); tied++ }
      print statement
      in_flop = 0
    }
    next
  }
  { print }
  END { print tied + 0 > count_file }
' "$netlist" > "$out_dir/in/net.v"
echo "netlist copy: scan_out made internal, $(cat "$out_dir/in/tied_si.count") open SI pins tied low"

# job
lib_list=$(printf "'%s', " $libs)
sed -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$here/lane.job.in" > "$out_dir/job.yaml"

cd "$out_dir"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
grep -E "Verdict|VERIFIED|pass" run.log | tail -3
exit $status
