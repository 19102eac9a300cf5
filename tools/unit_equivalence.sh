#!/usr/bin/env bash
# Unit equivalence of a changed RTL

set -euo pipefail

usage() {
    echo "usage: tools/unit_equivalence.sh --out DIR --top MODULE [--budget SECONDS] GOLDEN_RTL_DIR CANDIDATE_RTL_DIR FILE..." >&2
    echo "  FILE names the unit's sources relative to each RTL folder, package first" >&2
    exit 4
}

out=""
top=""
budget=300
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) break ;;
    esac
done
[[ -n $out && -n $top && $# -ge 3 ]] || usage

# Resolve the paths, since the checker refuses a symbolic link
golden_dir=$(realpath -e "$1")
candidate_dir=$(realpath -e "$2")
shift 2
files=("$@")
mkdir -p "$out"
out=$(realpath "$out")
cpus=${EQUIVALENCE_CPUS:-0-3}
threads=4
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
start=$SECONDS

step() {
    echo "unit equivalence: $* ($((SECONDS - start)) s)"
}

fail() {
    echo "unit equivalence: FAIL ($*)"
    exit 1
}

rm -rf "$out"/inputs "$out"/eqcheck.work.* "$out"/*.log "$out"/report.json "$out"/job.yaml
mkdir -p "$out"/inputs

# Read the slow RVT cells, which the unit needs alone
libraries=()
for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib* | head -1)")
done
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# Write the reference from the golden RTL
step "writing the reference of $top"
taskset -c "$cpus" gatesyn ref --top "$top" "${library_options[@]}" --threads $threads \
    --findings "$out"/inputs/reference.findings -o "$out"/inputs/reference.v \
    "${files[@]/#/$golden_dir/}" > "$out"/reference.log 2>&1 \
    || fail "the reference could not be written, see $out/reference.log"

# Synthesize the candidate with its stages for hints
# The checker takes only a mapped netlist as the candidate, not a second reference.
step "synthesizing the candidate $top"
taskset -c "$cpus" gatesyn --top "$top" "${library_options[@]}" --threads $threads --same-polarity \
    --stages "$out"/inputs/stages -o "$out"/inputs/netlist.v \
    "${files[@]/#/$candidate_dir/}" > "$out"/synthesis.log 2>&1 \
    || fail "synthesis failed, see $out/synthesis.log"
grep -E "FLOW-0(40|50)" "$out"/synthesis.log | sed 's/^/unit equivalence: /' || true

# Write the job
# Mode settled compares the outputs once four clock ticks have passed after power-up, because
# the unit has no reset and every register is written in each cycle.
liberty=$(printf "'%s', " "${libraries[@]}")
cat > "$out"/job.yaml <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: settled
golden_x: free
coarse_cells: true
clock: [clk]
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Run the proof
step "proving the candidate equal to the reference, budget $budget s"
cd "$out"
set +e
timeout --kill-after=30 $((budget + 120)) taskset -c "$cpus" eqcheck --config job.yaml > equivalence.log 2>&1
status=$?
set -e
grep -E "Verdict" equivalence.log | sed 's/^.*\] //; s/^/unit equivalence: /' || true

seconds=$((SECONDS - start))
case $status in
    0) echo "unit equivalence: PASS (equivalent, $seconds s)"; exit 0 ;;
    1) reason="not equivalent" ;;
    2) reason="no answer within the budget" ;;
    3) reason="the candidate was refused" ;;
    4) reason="the job, a library or the reference was refused" ;;
    124|137) reason="the checker was stopped" ;;
    *) reason="the checker could not run" ;;
esac
echo "unit equivalence: FAIL (exit $status: $reason, $seconds s, see $out/equivalence.log)"
exit 1
