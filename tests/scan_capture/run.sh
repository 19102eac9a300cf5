#!/usr/bin/env bash
# Scan capture bench on the RTL: the whole block with scan_mode high, both trees on
# scan_clk (tests/scan_capture/scan_capture_tb.sv). --fault PATCH plants a fault in a
# copy of the RTL first. The last line is PASS or FAIL.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
start=$PWD
out=${SCAN_CAPTURE_OUT:-$root/build/model/scan_capture}
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=$(cd "$start" && realpath "$2"); shift 2 ;;
    *) echo "usage: tests/scan_capture/run.sh [--fault PATCH]"; echo "FAIL scan_capture: bad arguments"; exit 1 ;;
  esac
done
cd "$root"
rm -rf "$out"
mkdir -p "$out"

rtl_root=.
if [ -n "$fault" ]; then
  mkdir -p "$out/design"
  cp -r rtl "$out/design/"
  if ! patch -s -p1 -d "$out/design" < "$fault"; then
    echo "FAIL scan_capture: $fault does not apply"
    exit 1
  fi
  rtl_root=$out/design
  echo "[scan_capture] fault planted from $fault"
fi

# the design's files in the order the design description gives
if ! files=$(python3 -c "import json, sys; print('\n'.join(json.load(open('design.json'))['files']))"); then
  echo "FAIL scan_capture: design.json unreadable"
  exit 1
fi
sources=()
while read -r file; do sources+=("$rtl_root/$file"); done <<< "$files"

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_capture_tb \
    --Mdir "$out/obj" -o scan_capture_tb tb/cells/kit_cells.sv tb/models/fakeram_256x64.sv \
    "${sources[@]}" tests/scan_capture/scan_capture_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL scan_capture: build failed, see $out/build.log"
  exit 1
fi
"$out/obj/scan_capture_tb" +stream=random +period_ns=1.25 > "$out/run.log" 2>&1
grep -E "^scan capture:|^BENCH" "$out/run.log"
if [ "$(grep -v '^- ' "$out/run.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/run.log"; then
  echo "PASS scan_capture"
else
  echo "FAIL scan_capture: see $out/run.log"
  exit 1
fi
