#!/usr/bin/env bash
# Lockstep simulation against release 1.3

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$PWD
cd "$root"

# The simulator command (tools/) is called as "$SIMULATOR LIST TOP [PLUSARGS]" and
# runs the list in four states, with the cells' specify blocks off.
simulator=${SIMULATOR:-tools/simulate}
out=${LOCKSTEP_OUT:-build/lockstep}
reference=${LOCKSTEP_REFERENCE:-fa5ea92}
switch_bench=${SWITCH_BENCH:-tests/switch/switch_tb.sv}
seed=${SIM_SEED:-1}
fault=""
only=""
usage="usage: tests/lockstep/run.sh [--fault PATCH] [--only PATTERN]"
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=$(cd "$start" && realpath "$2"); shift 2 ;;
    --only) only=$2; shift 2 ;;
    *) echo "$usage"; exit 1 ;;
  esac
done

fail() {
  echo "[lockstep] FAIL: $*"
  exit 1
}

# check the run settings
export SIM_THREADS=${SIM_THREADS:-4}
export SIM_SEED=$seed
case "$SIM_THREADS$seed" in
  *[!0-9]*) fail "SIM_THREADS and SIM_SEED take whole numbers" ;;
esac
if ! command -v "${simulator%% *}" > /dev/null; then
  fail "no simulator command ($simulator); set SIMULATOR"
fi
if [ -z "${FLOW_HOME:-}" ]; then
  fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
fi
if ! git cat-file -e "$reference^{commit}" 2> /dev/null; then
  fail "commit $reference is not in this clone's history (a shallow clone does not have it)"
fi
if [ -n "$fault" ] && [ ! -f "$fault" ]; then
  fail "no fault patch $fault"
fi
[ -f "$switch_bench" ] || fail "no switch bench $switch_bench"
mkdir -p "$out"
rm -rf "$out/reference" "$out/design" "$out/runs"
mkdir -p "$out/reference" "$out/runs"

# Extract release 1.3's RTL and apply the RTL part of ECO 2
# The patch also changes benches and constraints, which the lockstep takes from the
# working tree, so only its rtl/ sections are applied, with no fuzz.
git archive "$reference" rtl | tar -x -C "$out/reference"
git show "$reference:eco/eco2.patch" > "$out/eco2.patch" || fail "no eco/eco2.patch at $reference"
awk '/^diff --git /{keep = ($3 ~ /^a\/rtl\//)} keep' "$out/eco2.patch" > "$out/eco2_rtl.patch"
patched=$(grep -c '^diff --git a/rtl/' "$out/eco2_rtl.patch" || true)
[ "$patched" -gt 0 ] || fail "ECO 2's patch has no RTL section"
if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$out/reference" \
  < "$out/eco2_rtl.patch" > "$out/eco2_rtl.log" 2>&1; then
  cat "$out/eco2_rtl.log"
  fail "ECO 2's RTL sections do not apply to $reference"
fi
if find "$out/reference" -name '*.rej' | grep -q .; then
  fail "ECO 2's patch left rejected hunks in $out/reference"
fi
echo "[lockstep] release 1.3 from $reference, ECO 2 applied to $patched RTL files"

# Rename every module and package of the reference, so that both designs elaborate together
names=$(sed -n -E 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' \
  "$out"/reference/rtl/*.sv | sort -u | paste -sd '|' -)
[ -n "$names" ] || fail "no module found in the reference RTL"
perl -pi -e "s/\\b($names)\\b/ref_\$1/g" "$out"/reference/rtl/*.sv
if grep -n -w -E "$names" "$out"/reference/rtl/*.sv; then
  fail "names of the reference left unchanged"
fi
echo "[lockstep] reference renamed: $(echo "$names" | tr '|' '\n' | grep -c .) modules and packages with prefix ref_"

# take the current RTL from a patched copy when a fault is planted
rtl=rtl
if [ -n "$fault" ]; then
  mkdir -p "$out/design"
  cp -r rtl "$out/design/"
  patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$out/design" < "$fault" \
    || fail "fault patch $fault does not apply"
  rtl="$out/design/rtl"
  echo "[lockstep] fault planted from $fault"
fi

# write the file lists, package first
sources() {
  echo "$1/fid_pkg.sv"
  for file in "$1"/*.sv; do
    [ "$file" = "$1/fid_pkg.sv" ] || echo "$file"
  done
}

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
{
  sources "$rtl"
  sources "$out/reference/rtl"
  echo "tb/models/fakeram_256x64.sv"
  for file in SEQ_RVT_TT_220101 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    echo "$cells/asap7sc7p5t_$file.v"
  done
} > "$out/designs.f"
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$out/designs.f"

# Take the bench files from design.json and the bound checkers, as the bench runs do
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ "${#bench_files[@]}" -eq 0 ] || [ -z "${bench_files[0]}" ]; then
  fail "no bench files read from design.json"
fi
{
  cat "$out/designs.f"
  printf '%s\n' "${bench_files[@]}" tb/bound/*.sv tests/lockstep/lockstep_checker.sv
} > "$out/bench.f"
{
  cat "$out/designs.f"
  echo "$switch_bench"
  echo tests/lockstep/lockstep_checker.sv
} > "$out/switch.f"
{
  cat "$out/designs.f"
  echo tests/lockstep/cut_read_tb.sv
  echo tests/lockstep/lockstep_checker.sv
} > "$out/cut_read.f"

# List the runs as name, list, top and plusargs
runs=()
while read -r entry; do
  [ -z "$entry" ] && continue
  case "$entry" in "#"*) continue ;; esac
  for period in 1.25 1.176; do
    # The bench's rate_switch test aims its changes from delays measured at 1.25 ns and
    # stops at 1.176 ns with its own failure on release 1.3's RTL too, so it runs at
    # 1.25 ns only; the switch bench's plans cover both periods.
    if [ "$period" = 1.176 ] && [[ "$entry" == *test=rate_switch* ]]; then
      echo "[lockstep] not run: $entry at $period ns (the bench's aimed changes need 1.25 ns)"
      continue
    fi
    runs+=("bench $(echo "$entry" | sed 's/^+//; s/ +/,/g'),period_ns=$period|bench.f|sacile_fid_tb|$entry +period_ns=$period")
  done
done < tb/runs.txt
[ "${#runs[@]}" -gt 0 ] || fail "no entries read from tb/runs.txt"
for plan in full aimed window reset; do
  for period in 1250 1176; do
    runs+=("switch plan=$plan,clk_a_period_ps=$period|switch.f|switch_tb|+clk_a_period_ps=$period +seed=$seed +plan=$plan")
  done
done
for period in 1.25 1.176; do
  runs+=("cut_read period_ns=$period|cut_read.f|cut_read_tb|+period_ns=$period")
done
if [ -n "$only" ]; then
  kept=()
  for run in "${runs[@]}"; do
    if echo "${run%%|*}" | grep -q -e "$only"; then
      kept+=("$run")
    fi
  done
  [ "${#kept[@]}" -gt 0 ] || fail "no run matches $only"
  runs=("${kept[@]}")
fi
echo "[lockstep] ${#runs[@]} runs, $SIM_THREADS simulator threads, seed $seed"

# run each, and judge the lockstep and the bench's own verdict apart
passed=0
failed=0
caught=()
held_total=0
held_runs=()
total_start=$(date +%s.%N)
{
  printf '%-8s %-80s %9s  %s\n' "Result" "Run" "Seconds" "Comparisons or first failure"
} > "$out/summary.txt"
for run in "${runs[@]}"; do
  IFS='|' read -r name list top plusargs <<< "$run"
  log="$out/runs/$(echo "$name" | sed 's/[^A-Za-z0-9_=,.-]/_/g').log"
  run_start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  $simulator "$out/$list" "$top" $plusargs > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  case "$top" in
    sacile_fid_tb) bench_passed=$(grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && echo 1 || echo 0) ;;
    switch_tb) bench_passed=$(grep -qx 'PASS' "$log" && grep -q '^[0-9]* passed, 0 failed$' "$log" && echo 1 || echo 0) ;;
    *) bench_passed=$(grep -qx 'CUT READ PASS' "$log" && echo 1 || echo 0) ;;
  esac
  agreed=$(grep -m1 -E '^LOCKSTEP PASS: [1-9][0-9]* port comparisons .*, [1-9][0-9]* of the read data register.*; [0-9]+ with reg_ack held through rst_n in [0-9]+ accesses$' "$log" || true)
  if [ "$status" -eq 0 ] && [ "$bench_passed" = 1 ] && [ -n "$agreed" ] && ! grep -q '^LOCKSTEP FAIL' "$log"; then
    result=pass
    detail=$(echo "$agreed" | sed -E 's/^LOCKSTEP PASS: ([0-9]+) port comparisons .*, ([0-9]+) of the read data register.*; ([0-9]+) with reg_ack held through rst_n in ([0-9]+) accesses$/\1 port, \2 read data, \3 held in \4 accesses/')
    passed=$((passed + 1))

    # count the comparisons where a cut access's reg_ack was held through rst_n
    held=$(echo "$agreed" | sed -E 's/.*; ([0-9]+) with reg_ack held .*/\1/')
    if [ "$held" -gt 0 ]; then
      held_total=$((held_total + held))
      held_runs+=("$name ($held)")
    fi
  else
    if grep -q '^LOCKSTEP FAIL' "$log"; then
      result=DIFFER
      detail=$(grep -m1 '^LOCKSTEP FAIL' "$log")
    else
      result=FAIL
      detail=$(grep -m1 -e 'BENCH FAIL' -e '^FAIL' -e 'CUT READ FAIL' -e 'error:' "$log" || tail -n 1 "$log")
    fi
    failed=$((failed + 1))
    if [ "$result" = DIFFER ]; then
      caught+=("$name")
    fi
  fi
  printf '[lockstep] %-6s %-72s %6.1f s  %s\n' "$result" "$name" "$seconds" "$detail"
  printf '%-8s %-80s %9.1f  %s\n' "$result" "$name" "$seconds" "$detail" >> "$out/summary.txt"
done
echo "[lockstep] $held_total comparisons with reg_ack held through rst_n, in ${#held_runs[@]} runs"
if [ "${#held_runs[@]}" -gt 0 ]; then
  printf '[lockstep]   %s\n' "${held_runs[@]}"
fi
echo "$held_total comparisons with reg_ack held through rst_n in ${#held_runs[@]} runs" >> "$out/summary.txt"
printf '[lockstep] all runs %.1f s, summary in %s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$out/summary.txt"

if [ -n "$fault" ]; then
  if [ "${#caught[@]}" -gt 0 ]; then
    echo "[lockstep] fault $(basename "$fault") caught by the lockstep in ${#caught[@]} runs:"
    printf '[lockstep]   %s\n' "${caught[@]}"
  else
    echo "[lockstep] fault $(basename "$fault") was caught by the lockstep in no run"
  fi
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
