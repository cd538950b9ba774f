#!/usr/bin/env bash
# A mutated RTL tree against the project's RTL with eqcheck; only exit 0 passes.
# usage: mutant_equiv.sh TOP SDC MUTANT_RTL_DIR OUT_DIR "LIBERTY FILES" RTL_FILES...
# RTL_FILES are paths below rtl/, read from the project and from MUTANT_RTL_DIR alike.
# MUTANT_MODE is replace (any power-up) or reset, with MUTANT_RESET_CYCLES ticks of rst_n low.
# MUTANT_SIDES picks the jobs: golden (the claim) and mutant (the netlist against its own RTL).
set -euo pipefail

top=$1
sdc=$(realpath "$2")
mutant_dir=$(realpath "$3")
out_dir=$(realpath -m "$4")
libs=$5
shift 5
rtl=("$@")
project=$(realpath "$(dirname "$(realpath "$0")")/../..")
threads=${THREADS:-2}
budget=${EQUIV_BUDGET_S:-1200}
mode=${MUTANT_MODE:-replace}
reset_cycles=${MUTANT_RESET_CYCLES:-16}

[[ -d $mutant_dir/rtl ]] || { echo "mutant-equiv: no rtl/ in $mutant_dir"; exit 1; }
rm -rf "$out_dir"
mkdir -p "$out_dir/in/golden" "$out_dir/in/mutant" "$out_dir/in/synth"

lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$lib")
done

# references
golden_files=()
mutant_files=()
changed=()
for file in "${rtl[@]}"; do
  golden_files+=("$project/$file")
  mutant_files+=("$mutant_dir/$file")
  cmp -s "$project/$file" "$mutant_dir/$file" || changed+=("$file")
done
(( ${#changed[@]} > 0 )) || { echo "mutant-equiv: the mutant changes no file"; exit 1; }
echo "changed: ${changed[*]}"
for side in golden mutant; do
  if [[ $side == golden ]]; then files=("${golden_files[@]}"); else files=("${mutant_files[@]}"); fi
  gatesyn ref --top "$top" "${lib_options[@]}" --findings "$out_dir/in/$side/ref.findings" \
    -o "$out_dir/in/$side/ref.v" "${files[@]}" > "$out_dir/ref_$side.log" 2>&1 \
    || { tail -20 "$out_dir/ref_$side.log"; echo "mutant-equiv: the $side reference was not written"; exit 1; }
  awk '{ print $1 }' "$out_dir/in/$side/ref.findings" | sort | uniq -c | sed "s/^/$side findings: /"
done

# mutant netlist
# eqcheck takes only a netlist as the candidate, so the mutant goes through the flow's
# synthesis, which keeps every register and its polarity. Its stages are the hints.
(cd "$project" && SYNTH_TOP=$top SYNTH_SDC=$sdc SYNTH_RTL="${mutant_files[*]}" SYNTH_LIBS=$libs \
  SYNTH_BLACKBOX= SYNTH_OUT=$out_dir/in/synth SYNTH_STAGES=$out_dir/in/stages SYNTH_THREADS=$threads \
  gatesyn tools/eqcheck/synth_stages.tcl) > "$out_dir/synth.log" 2>&1 \
  || { tail -20 "$out_dir/synth.log"; echo "mutant-equiv: the mutant synthesis failed"; exit 1; }

# jobs
# The claim is the netlist against the project's RTL. Mode replace asks that every power-up
# of the mutant acts as some power-up of the original, mode reset compares the two from the
# end of a reset of reset_cycles ticks. Every input is free after that, rst_n included, but
# scan is held off as in functional mode. The netlist is also checked against the mutant's
# own RTL, so the chain runs from RTL to RTL.
lib_list=$(printf "'%s', " $libs)
write_job() {
  local side=$1 mode=$2
  cat <<JOB
input_paths:
  - ['in/$side/ref.v', 'in/$side/ref.v.boxes']
  - ['in/synth/synth.v', 'in/$side/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
coarse_cells: true
clock: ['clk']
mode: $mode
golden_x: free
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report_$side.json'
log_file: 'eqcheck_$side.log'
JOB
  if [[ $mode == reset ]]; then
    printf 'reset: {rst_n: 0}\nreset_cycles: %s\n' "$reset_cycles"
  fi
}
write_job mutant replace > "$out_dir/job_mutant.yaml"
write_job golden "$mode" > "$out_dir/job_golden.yaml"

cd "$out_dir"
status=0
for side in ${MUTANT_SIDES:-golden mutant}; do
  start=$(date +%s)
  side_status=0
  eqcheck --config "job_$side.yaml" > "run_$side.log" 2>&1 || side_status=$?
  echo "eqcheck $side RTL against the mutant netlist: exit $side_status after $(( $(date +%s) - start )) s"
  grep -E "Verdict" "run_$side.log" | tail -2
  (( side_status == 0 )) || status=$side_status
done
exit $status
