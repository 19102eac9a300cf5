#!/usr/bin/env bash
# Testbench runs

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
period_ns=${PERIOD_NS:-1.25}
mkdir -p "$out"

# Build from a patched copy of rtl/ when BENCH_FAULT names a patch, to show
# that a check fails on the fault it was written for.
rtl=rtl
if [ -n "${BENCH_FAULT:-}" ]; then
  rm -rf "$out/design"
  mkdir -p "$out/design"
  cp -r rtl "$out/design/"
  patch -s -p1 -d "$out/design" < "$BENCH_FAULT"
  rtl="$out/design/rtl"
  echo "[bench] fault planted from $BENCH_FAULT"
fi

# collect sources, package first
sources=("$rtl/fid_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/fid_pkg.sv" ] || sources+=("$file")
done

# Take the stand-ins of the kit cells unless other models are given. Sign-off
# brings its own, so design.json must not list them.
if [ $# -eq 0 ]; then
  set -- tb/cells/kit_cells.sv
fi

# Take the bench files from design.json, as sign-off does, and add the checkers
# in tb/bound. Sign-off refuses a bench that binds into the design, so these
# run here only.
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ "${#bench_files[@]}" -eq 0 ] || [ -z "${bench_files[0]}" ]; then
  echo "[bench] FAIL: no bench files read from design.json"
  exit 1
fi
bound_files=(tb/bound/*.sv)
if [ ! -f "${bound_files[0]}" ]; then
  echo "[bench] FAIL: no bound checkers in tb/bound"
  exit 1
fi
echo "[bench] bound checkers: ${bound_files[*]}"
sources+=(tb/models/*.sv "${bench_files[@]}" "${bound_files[@]}" "$@")

# build
echo "[bench] building ${#sources[@]} files"
verilator --binary --timing --assert -j "${BENCH_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module sacile_fid_tb --Mdir "$out/obj" -o sacile_fid_tb \
  "${sources[@]}" > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

# run each entry with the clock A period last, as sign-off does; BENCH_RUNS
# keeps only the entries that match it
failed=0
total_start=$(date +%s.%N)
while read -r entry; do
  [ -z "$entry" ] && continue
  case "$entry" in "#"*) continue ;; esac
  if [ -n "${BENCH_RUNS:-}" ] && ! echo "$entry" | grep -q -e "$BENCH_RUNS"; then
    continue
  fi
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/sacile_fid_tb" $entry "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # skip the simulator's own closing report
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '[bench] pass  %-60s %6.2f s\n' "$name" "$seconds"
  else
    printf '[bench] FAIL  %-60s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
  grep -h '^FIGURE' "$log" | sed 's/^/[bench]       /' || true
done < tb/runs.txt
printf '[bench] all runs %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
