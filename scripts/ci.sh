#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Count a finished check from its status file
tally() {
  local name=$1
  local status
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "[ci] $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "[ci] $name: FAIL (status $status), last lines of $out/$name.log:"
    tail -n 20 "$out/$name.log" | sed 's/^/    /'
  fi
}

# Run one check, log it and keep its status
run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "[ci] $name: $*"
  "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  echo "[ci] $name: done in $((SECONDS - start)) s"
}

# Judge a sign-off run by its verdict, since --only and --early end in PARTIAL
signoff_partial() {
  signoff run "${SIGNOFF_CONFIG:-signoff/sacile_fid.toml}" "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
  return 0
}

# Three lanes side by side: the sign-off function checks, the flow with the checks on
# the placed design, and the simulations. Each check keeps its log and status, and all
# are counted at the end in a fixed order.

# Lane 1: the sign-off function checks, the longest part
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
run function signoff_partial -j "${CI_FUNCTION_CORES:-6}" --only "$function_checks" --out "$out/function" &
function_job=$!

# Lane 2: the flow through placement, then the checks on the placed design
flow_lane() {
  # Flow through global placement, with its gate in every mode
  run flow make ci-place THREADS="${CI_FLOW_THREADS:-4}"
  # Detailed placement, then the floorplan and scan targets on it
  run floorplan make check-floorplan THREADS="${CI_FLOW_THREADS:-4}"
  # Equivalence of the placed netlist with the RTL
  run equivalence make ci-equivalence THREADS="${CI_FLOW_THREADS:-4}"
  # Constraints and taps of every mode on the placed design, at 800 MHz and in the
  # 850 MHz grade side by side, then the grade's lock, design and bench
  run early signoff_partial -j "${CI_EARLY_CORES:-4}" --early build/sacile_fid/placed.def --out "$out/early" &
  SIGNOFF_CONFIG=signoff/sacile_fid_850.toml run grade_early \
    signoff_partial -j "${CI_EARLY_CORES:-4}" --early build/sacile_fid/placed.def --out "$out/grade_early" &
  wait
  SIGNOFF_CONFIG=signoff/sacile_fid_850.toml run grade_function \
    signoff_partial -j "${CI_EARLY_CORES:-4}" --only lock,design,bench --out "$out/grade_function"
}
flow_lane &
flow_job=$!

# Lane 3: model, unit tests and simulations
run model python3 -m pytest -q tests/model
run unit tests/unit/run.sh

# The whole block in scan capture on the RTL, and the same bench with the core scan
# mux's clock inverted, which it must fail
run scan_capture tests/scan_capture/run.sh
run scan_capture_fault env SCAN_CAPTURE_OUT=build/ci/scan_capture_fault \
  bash -c '! tests/scan_capture/run.sh --fault tests/scan_capture/faults/core_scan_clock_inverted.patch'

# Testbench runs with the bound checkers, which sign-off's bench leaves out
run bench env BENCH_OUT=build/ci/bench tb/run_bench.sh

# Simulations of the rate switch and the resets on the RTL
run rate_switch tests/switch/run.sh
run rate_switch_reset env SWITCH_OUT=build/sims/switch_reset tests/switch/run.sh --plan reset
run reset tests/reset/run.sh

# Lockstep simulation of the RTL against release 1.3's, on the bench's runs, the switch
# plans and a read cut by a core reset
run lockstep env SIM_THREADS=4 tests/lockstep/run.sh

# The same with a core register acknowledged one clock late after any core reset,
# which the comparison's allowance for a cut access must not cover
run lockstep_fault env SIM_THREADS=4 LOCKSTEP_OUT=build/ci/lockstep_fault \
  bash -c '! tests/lockstep/run.sh --fault tests/lockstep/faults/ack_held_after_reset.patch'

wait "$flow_job"
wait "$function_job"
for name in model unit scan_capture scan_capture_fault bench rate_switch rate_switch_reset reset lockstep lockstep_fault \
    flow floorplan equivalence early grade_early grade_function function; do
  tally "$name"
done

echo "[ci] failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
