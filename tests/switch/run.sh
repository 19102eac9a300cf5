#!/usr/bin/env bash
# Rate switch simulation

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$PWD
cd "$root"

# The simulator command (tools/) is called as "$SIMULATOR LIST TOP [PLUSARGS]" and
# runs the list in four states, with the cells' specify blocks off unless
# SIM_TIMING is set.
simulator=${SIMULATOR:-tools/simulate}

# The timing command (tools/) is called as "$TIMER SCRIPT LOG" and runs an OpenROAD
# script on the netlist.
timer=${TIMER:-tools/timing}
out=${SWITCH_OUT:-build/sims/switch}
netlist=""
fault=""
sdf=""
delays=max
period=1250
seed=${SIM_SEED:-1}
plan=full
rate_register='u_registers.u_rate_register.rate$_DFF_P_'
rate_gate='u_registers.u_rate_register.u_gate'
usage="usage: tests/switch/run.sh [--netlist FILE [--sdf FILE [--delays min|max]]] [--fault PATCH] [--clk-a-period PS] [--seed N] [--plan full|aimed|window|reset] [--rate-register INSTANCE] [--rate-gate INSTANCE]"
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$(cd "$start" && realpath "$2"); shift 2 ;;
    --fault) fault=$(cd "$start" && realpath "$2"); shift 2 ;;
    --sdf) sdf=$(cd "$start" && realpath "$2"); shift 2 ;;
    --delays) delays=$2; shift 2 ;;
    --clk-a-period) period=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --plan) plan=$2; shift 2 ;;
    --rate-register) rate_register=$2; shift 2 ;;
    --rate-gate) rate_gate=$2; shift 2 ;;
    *) echo "$usage"; exit 1 ;;
  esac
done

# check the run settings
case "$period$seed" in
  *[!0-9]*) echo "[switch] FAIL: --clk-a-period and --seed take whole numbers"; exit 1 ;;
esac
case "$plan" in
  full|aimed|window|reset) ;;
  *) echo "[switch] FAIL: --plan takes full, aimed, window or reset, not $plan"; exit 1 ;;
esac
export SIM_SEED=$seed

# refuse to run without the simulator or the kit
if ! command -v "${simulator%% *}" > /dev/null; then
  echo "[switch] FAIL: no simulator command ($simulator); set SIMULATOR"
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "[switch] FAIL: FLOW_HOME is not set, so the kit's cell models cannot be found"
  exit 1
fi
mkdir -p "$out"
list="$out/switch.f"

# take the RTL from a patched copy when a fault is planted
rtl=rtl
if [ -n "$fault" ]; then
  rm -rf "$out/design"
  mkdir -p "$out/design"
  cp -r rtl "$out/design/"
  patch -s -p1 -d "$out/design" < "$fault"
  rtl="$out/design/rtl"
  echo "[switch] fault planted from $fault"
fi

# name the netlist's rate register and its gate
# An ECO's layout can map the flop onto a spare of another name.
{
  printf '`define RATE_FLOP dut.\\%s \n' "$rate_register"
  printf '`define RATE_GATE dut.\\%s \n' "$rate_gate"
} > "$out/rate_register.svh"

# list the SRAM macros and their clock gates, which the bench probes by name
sram_instances=()
for bank in 0 1 2 3 4 5 6 7; do
  sram_instances+=("u_frame_buffer.g_bank[$bank].u_sram.u_macro" "u_frame_buffer.g_bank[$bank].u_sram.u_clock_gate.u_icg")
done
if [ -n "$netlist" ]; then
  for instance in "$rate_register" "$rate_gate" "${sram_instances[@]}"; do
    if ! grep -qF "\\$instance " "$netlist"; then
      echo "[switch] FAIL: no instance $instance in $netlist"
      exit 1
    fi
  done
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
    echo "+incdir+$out"
    echo "$netlist"
  fi
  echo "tb/models/fakeram_256x64.sv"
  cat "$here/cells.f"
} > "$list"

# The kit has Verilog for its RVT cells only, so the other thresholds get
# renamed copies, without the primitives that the RVT files already define.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "[switch] FAIL: no netlist $netlist"; exit 1; }
  for vt in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//' | grep -vx R || true); do
    models="$out/cells_$vt.v"
    for file in $(sed "s|\$FLOW_HOME|$FLOW_HOME|" "$here/cells.f"); do
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
    done > "$models"
    echo "$models" >> "$list"
  done
  echo "[switch] netlist $netlist"
fi
echo "tests/switch/switch_tb.sv" >> "$list"

# pass the run settings, and annotate the cells' delays
plusargs=(+clk_a_period_ps="$period" +seed="$seed" +plan="$plan")
if [ -n "$sdf" ]; then
  [ -n "$netlist" ] || { echo "[switch] FAIL: --sdf needs --netlist"; exit 1; }
  [ -f "$sdf" ] || { echo "[switch] FAIL: no SDF file $sdf"; exit 1; }
  case "$delays" in
    min) plusargs+=(+sdf="$sdf" +sdf_delays=MINIMUM) ;;
    max) plusargs+=(+sdf="$sdf" +sdf_delays=MAXIMUM) ;;
    *) echo "[switch] FAIL: --delays takes min or max, not $delays"; exit 1 ;;
  esac
  export SIM_TIMING=1
  echo "[switch] delays from $sdf ($delays)"
fi

# Time the select and the first stages' clocks on the netlist itself for the window
# plan, which aims at the window between them.
if [ "$plan" = window ] && [ -n "$sdf" ]; then
  figures="$out/select_delays.txt"
  rm -f "$figures"
  echo "[switch] timing the select of $netlist with the $delays delays of $sdf"
  timed=1
  FLOW_BUILD="$out" SELECT_NETLIST="$netlist" SELECT_SDF="$sdf" SELECT_DELAYS="$delays" SELECT_OUTPUT="$figures" \
    SELECT_RATE_REGISTER="$rate_register" \
    $timer tests/switch/select_delays.tcl "$out/select_delays.log" || timed=0
  grep -s '^select_delays:' "$out/select_delays.log" | sed 's/^/[switch] /' || true
  select_figures=$(sed -n 's/^select_delay_ps \([-0-9.]*\(,[-0-9.]*\)\{3\}\)$/\1/p' "$figures" 2> /dev/null || true)
  clock_figures=$(sed -n 's/^clock_delay_ps \([-0-9.]*\(,[-0-9.]*\)\{3\}\)$/\1/p' "$figures" 2> /dev/null || true)
  if [ "$timed" = 0 ] || [ -z "$select_figures" ] || [ -z "$clock_figures" ]; then
    echo "[switch] FAIL: no select delays found for $netlist (log $out/select_delays.log)"
    exit 1
  fi
  plusargs+=(+select_delay_ps="$select_figures" +clock_delay_ps="$clock_figures")
fi

# run, showing the bench's lines as they come
echo "[switch] simulating $(grep -c . "$list") files from $list, clk_a period $period ps, seed $seed, plan $plan"
log="$out/switch.log"
begun=$SECONDS
set +e
$simulator "$list" switch_tb "${plusargs[@]}" 2>&1 | tee "$log" \
  | grep --line-buffered '^\[switch\]\|^simulate:\|^PASS\|^FAIL\|passed,'
status=${PIPESTATUS[0]}
set -e
took=$((SECONDS - begun))
counts=$(grep '^[0-9]* passed, [0-9]* failed$' "$log" | tail -n 1 || true)
summary="clk_a period $period ps, seed $seed, plan $plan, ${counts:-no check count}, $took s"

# With delays, only a synchronizer's first stage may break a timing check on its data.
# The kit's scan flop models also check SI while SE is low, where the lockup latches
# move it with the core clock, so a failure on SI is no fault in this functional run.
# A reset synchronizer also takes the asynchronous release on its second stage, whose
# data is still the reset value then, so a failure on that stage's RESETN is allowed.
allowed='first_stage\| on SI \|\(reset_sync\|reset_sync_[ab]\|power_on_sync\)\.second_stage[^ ]* on RESETN '
if [ -n "$sdf" ] && grep '^simulate: timing check failures at' "$log" | grep -v "$allowed"; then
  echo "[switch] FAIL: timing checks fail outside the synchronizers' first stages"
  status=1
fi
if [ "$status" -ne 0 ] || ! grep -q '^PASS$' "$log" || ! grep -q '^[0-9]* passed, 0 failed$' "$log"; then
  tail -n 20 "$log" | grep -v '^\[switch\]\|^PASS$\|^FAIL$\|passed,' || true
  echo "[switch] FAIL: $summary (simulator exit $status, log $log)"
  exit 1
fi
echo "[switch] PASS: $summary"
