#!/usr/bin/env bash
# Scan shift simulation of the final netlist

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Read the netlist, chain file, order file and probes
# Usage: scan_shift.sh [NETLIST [CHAINS [ORDER]]] [--probe REGISTER]...
# The order file defaults to scan_chain_order.txt beside the chain file.
probes=()
arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --probe)
      [ $# -ge 2 ] || { echo "[scan_shift] FAIL: --probe needs a register name"; exit 1; }
      probes+=("$2")
      shift 2
      ;;
    *)
      arguments+=("$1")
      shift
      ;;
  esac
done

# The simulator command (tools/) is called as "$SIMULATOR LIST TOP".
simulator=${SIMULATOR:-tools/simulate}
netlist=${arguments[0]:-build/sacile_fid/final.v}
chains=${arguments[1]:-build/sacile_fid/scan_chains.txt}
order=${arguments[2]:-$(dirname "$chains")/scan_chain_order.txt}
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

# Check the order file against the chain file
status=0
order_usable=1
if [ ! -f "$order" ]; then
  echo "[scan_shift] FAIL: no order file $order"
  order_usable=0
elif ! awk -F'\t' '
    FNR == 1 { file++ }
    file == 1 && /^[0-9]/ { flops[$1] = $2; latches[$1] = $3 }
    file == 2 && /^[0-9]/ { if ($4 == "flop") listed_flops[$1]++; else if ($4 == "lockup") listed_latches[$1]++; else bad++ }
    END {
      for (chain in flops) {
        if (listed_flops[chain] + 0 != flops[chain] || listed_latches[chain] + 0 != latches[chain]) {
          printf "[scan_shift] FAIL: chain %s has %d flops and %d lockup latches in the order file against %d and %d in the chain file\n",
                 chain, listed_flops[chain], listed_latches[chain], flops[chain], latches[chain]
          bad++
        }
      }
      for (chain in listed_flops) if (!(chain in flops)) { printf "[scan_shift] FAIL: chain %s is not in the chain file\n", chain; bad++ }
      exit (bad > 0)
    }' "$chains" "$order"; then
  order_usable=0
else
  echo "[scan_shift] order from $order: $(awk -F'\t' '$4 == "flop"' "$order" | wc -l) flops"
fi
[ "$order_usable" -eq 1 ] || status=1

# Probe cut_pending and every spare flop unless probes are given
# A spare flop's data is tied, so only the shift shows that it sits in its chain.
if [ ${#probes[@]} -eq 0 ]; then
  probes=(u_frame_buffer.cut_pending)
  if [ "$order_usable" -eq 1 ]; then
    spares=$(awk -F'\t' '$4 == "flop" && $3 ~ /^spare_/ { print $3 }' "$order")
    for spare in $spares; do probes+=("$spare"); done
    echo "[scan_shift] probes: cut_pending and $(printf '%s' "$spares" | grep -c . || true) spare flops"
  fi
fi

# Count the netlist's instance names once
instances="$out/instances.txt"
awk 'NF >= 2 && $1 !~ /^(module|input|output|wire|assign|endmodule)$/ { name = $2; sub(/^\\/, "", name); print name }' \
  "$netlist" | sort | uniq -c | awk '{ print $2 "\t" $1 }' > "$instances"

# Place each probe on its chain
# A probe names a register, and its instance carries the synthesis suffix ($_DFF_P_ and
# the like). The order file escapes brackets and the netlist does not.
names=()
chain_list=()
position_list=()
references=()
for probe in "${probes[@]}"; do
  if [ "$order_usable" -eq 0 ]; then
    echo "[scan_shift] probe $probe: FAIL, no usable order file"
    status=1
    continue
  fi
  places=$(awk -F'\t' -v register="$probe" '
    $4 == "flop" {
      name = $3
      gsub(/\\/, "", name)
      if (name == register || index(name, register "$") == 1) print $1 "\t" $2 "\t" name
    }' "$order")
  found=$(printf '%s' "$places" | grep -c . || true)
  if [ "$found" -eq 0 ]; then
    echo "[scan_shift] probe $probe: FAIL, no flop of that name in $order"
    status=1
    continue
  elif [ "$found" -gt 1 ]; then
    echo "[scan_shift] probe $probe: FAIL, $found flops match in $order"
    status=1
    continue
  fi
  IFS=$'\t' read -r chain position instance <<< "$places"
  declared=$(awk -F'\t' -v name="$instance" '$1 == name { count += $2 } END { print count + 0 }' "$instances")
  if [ "$declared" -ne 1 ]; then
    echo "[scan_shift] probe $probe: FAIL, $declared instances named $instance in $netlist"
    status=1
    continue
  fi
  names+=("$probe")
  chain_list+=("$chain")
  position_list+=("$position")
  references+=("dut.\\$instance .QN")
  echo "[scan_shift] probe $probe: $instance, chain $chain, position $position"
done

# Write the probes for the testbench
{
  join() { local IFS=,; echo "$*"; }
  quoted=()
  for name in "${names[@]}"; do quoted+=("\"$name\""); done
  echo "string probe_name [\$] = '{$(join "${quoted[@]}")};"
  echo "int probe_chain [\$] = '{$(join "${chain_list[@]}")};"
  echo "int probe_position [\$] = '{$(join "${position_list[@]}")};"
  echo "function automatic logic probe_output(int probe);"
  echo "  case (probe)"
  for index in "${!references[@]}"; do echo "    $index: return ${references[$index]};"; done
  echo "    default: return 1'bx;"
  echo "  endcase"
  echo "endfunction"
} > "$out/scan_probes.svh"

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
simulator_status=0
$simulator "$list" scan_shift_tb > "$log" 2>&1 || simulator_status=$?
grep '^\[scan_shift\] chain\|^\[scan_shift\] probe\|^PASS\|FAIL' "$log" || true
if [ "$simulator_status" -ne 0 ] || ! grep -q '^PASS$' "$log"; then
  echo "[scan_shift] FAIL (simulator exit $simulator_status, log $log)"
  tail -n 20 "$log"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "[scan_shift] FAIL: a probe could not be placed"
  exit 1
fi
echo "[scan_shift] PASS"
