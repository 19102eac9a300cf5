#!/usr/bin/env bash
# Scan shift simulation of the final netlist

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The simulator command (tools/) is called as "$SIMULATOR LIST TOP".
simulator=${SIMULATOR:-tools/simulate}
netlist=${1:-build/sacile_fid/final.v}
chains=${2:-build/sacile_fid/scan_chains.txt}
out=${SCAN_OUT:-build/sims/scan_shift}

# refuse to run without the simulator, the kit or the inputs
if ! command -v "${simulator%% *}" > /dev/null; then
  echo "[scan_shift] FAIL: no simulator command ($simulator)"
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "[scan_shift] FAIL: FLOW_HOME is not set, so the kit's cell models cannot be found"
  exit 1
fi
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "[scan_shift] FAIL: no $file"; exit 1; }
done
mkdir -p "$out"

# Write the chain lengths and inversions for the testbench
# Every SDFH flop passes its QN on, so a chain with an odd count inverts.
awk -F'\t' '
  /^[0-9]/ { length_of[$1] = $2; inverts[$1] = $4; count++; if ($2 > longest) longest = $2 }
  END {
    printf "localparam int CHAINS = %d;\nlocalparam int MAX_LENGTH = %d;\n", count, longest
    printf "localparam int LENGTH [16] = '"'"'{"
    for (c = 0; c < 16; c++) printf "%s%d", (c ? ", " : ""), (c in length_of ? length_of[c] : 0)
    printf "};\nlocalparam bit INVERTS [16] = '"'"'{"
    for (c = 0; c < 16; c++) printf "%s%d", (c ? ", " : ""), (c in inverts ? inverts[c] : 0)
    printf "};\n"
  }' "$chains" > "$out/scan_chains.svh"
echo "[scan_shift] chains from $chains: $(grep -c '^[0-9]' "$chains")"

# List the netlist, the SRAM model and the cell models
# The kit has Verilog for its RVT cells only, so the other thresholds get renamed
# copies, without the primitives that the RVT files already define.
list="$out/scan_shift.f"
cells=tests/reset/cells.f
{
  echo "+incdir+$out"
  echo "$netlist"
  echo "tb/models/fakeram_256x64.sv"
  sed "s|\$FLOW_HOME|$FLOW_HOME|" "$cells"
} > "$list"
for vt in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//' | grep -vx R || true); do
  models="$out/cells_$vt.v"
  for file in $(sed "s|\$FLOW_HOME|$FLOW_HOME|" "$cells"); do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
  done > "$models"
  echo "$models" >> "$list"
done
echo "scripts/scan_shift_tb.sv" >> "$list"

# Shift a pattern through every chain
log="$out/scan_shift.log"
echo "[scan_shift] simulating $netlist"
status=0
$simulator "$list" scan_shift_tb > "$log" 2>&1 || status=$?
grep '^\[scan_shift\] chain\|^PASS\|FAIL' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$log"; then
  echo "[scan_shift] FAIL (simulator exit $status, log $log)"
  tail -n 20 "$log"
  exit 1
fi
echo "[scan_shift] PASS"
