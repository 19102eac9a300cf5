#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$PWD
cd "$root"

# The simulator command (tools/) is called as "$SIMULATOR LIST TOP" and runs
# the list in four states, with the cells' specify blocks off.
simulator=${SIMULATOR:-tools/simulate}
out=${RESET_OUT:-build/sims/reset}
netlist=""
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$(cd "$start" && realpath "$2"); shift 2 ;;
    --fault) fault=$(cd "$start" && realpath "$2"); shift 2 ;;
    *) echo "usage: tests/reset/run.sh [--netlist FILE] [--fault PATCH]"; exit 1 ;;
  esac
done

# refuse to run without the simulator or the kit
if ! command -v "${simulator%% *}" > /dev/null; then
  echo "[reset] FAIL: no simulator command ($simulator); set SIMULATOR"
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "[reset] FAIL: FLOW_HOME is not set, so the kit's cell models cannot be found"
  exit 1
fi
mkdir -p "$out"
list="$out/reset.f"

# take the RTL from a patched copy when a fault is planted
rtl=rtl
if [ -n "$fault" ]; then
  rm -rf "$out/design"
  mkdir -p "$out/design"
  cp -r rtl "$out/design/"
  patch -s -p1 -d "$out/design" < "$fault"
  rtl="$out/design/rtl"
  echo "[reset] fault planted from $fault"
fi

# write the file list
{
  echo "$rtl/fid_pkg.sv"
  if [ -z "$netlist" ]; then
    for file in "$rtl"/*.sv; do
      [ "$file" = "$rtl/fid_pkg.sv" ] || echo "$file"
    done
  else
    echo "+define+GATE_LEVEL"
    echo "$netlist"
  fi
  echo "tb/models/fakeram_256x64.sv"
  cat "$here/cells.f"
} > "$list"

# The kit has Verilog for its RVT cells only, so the other thresholds get
# renamed copies, without the primitives that the RVT files already define.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "[reset] FAIL: no netlist $netlist"; exit 1; }
  for vt in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//' | grep -vx R || true); do
    models="$out/cells_$vt.v"
    for file in $(sed "s|\$FLOW_HOME|$FLOW_HOME|" "$here/cells.f"); do
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
    done > "$models"
    echo "$models" >> "$list"
  done
  echo "[reset] netlist $netlist"
fi
echo "tests/reset/reset_tb.sv" >> "$list"

# run
echo "[reset] simulating $(grep -c . "$list") files from $list"
log="$out/reset.log"
status=0
$simulator "$list" reset_tb > "$log" 2>&1 || status=$?
grep '^\[reset\]\|^PASS\|^FAIL\|passed,' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$log" || ! grep -q '^[0-9]* passed, 0 failed$' "$log"; then
  tail -n 20 "$log" | grep -v '^\[reset\]\|^PASS$\|^FAIL$\|passed,' || true
  echo "[reset] FAIL (simulator exit $status, log $log)"
  exit 1
fi
echo "[reset] PASS"
