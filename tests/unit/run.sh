#!/usr/bin/env bash
# Unit testbenches

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
start=$PWD
out=${UNIT_OUT:-$root/build/model/unit}
simulator=${SIMULATOR:-tools/simulate}
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=$(cd "$start" && realpath "$2"); shift 2 ;;
    *) echo "usage: tests/unit/run.sh [--fault PATCH]"; exit 1 ;;
  esac
done
mkdir -p "$out"
cd "$root"

passed=0
failed=0

# Take the RTL from a patched copy when a fault is planted
rtl=rtl
if [ -n "$fault" ]; then
  rm -rf "$out/design"
  mkdir -p "$out/design"
  cp -r rtl "$out/design/"
  if ! patch -s -p1 -d "$out/design" < "$fault"; then
    echo "FAIL fault: $fault does not apply"
    exit 1
  fi
  rtl="$out/design/rtl"
  echo "[unit] fault planted from $fault"
fi

# Record PASS and FAIL lines from a log
tally() {
  local log=$1
  local name=$2
  if ! grep -qE '^(PASS|FAIL) ' "$log"; then
    echo "FAIL $name: no result, see $log"
    failed=$((failed + 1))
    return
  fi
  grep -E '^(PASS|FAIL) ' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
}

# Build one bench; a failed build counts as a failed test
build() {
  local name=$1
  local top=$2
  shift 2
  echo "[unit] building $name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      --Mdir "$out/obj_$name" -o "$top" "$@" > "$out/build_$name.log" 2>&1; then
    tail -n 20 "$out/build_$name.log"
    echo "FAIL $name: build failed, see $out/build_$name.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Write the CORDIC vectors from the model
echo "[unit] writing CORDIC vectors"
if ! python3 model/unit_vectors.py "$out/vectors"; then
  echo "FAIL cordic_vectors: the model could not write them"
  failed=$((failed + 1))
fi

# CORDICs
for kind in vector rotate; do
  module=fid_cordic_$kind
  if [ ! -f "$rtl/$module.sv" ]; then
    echo "FAIL $module: $rtl/$module.sv is missing"
    failed=$((failed + 1))
    continue
  fi
  if build "$module" "${module}_tb" "$rtl/fid_pkg.sv" "$rtl/$module.sv" "tests/unit/${module}_tb.sv"; then
    echo "[unit] running $module"
    "$out/obj_$module/${module}_tb" "+vectors=$out/vectors/cordic_$kind.hex" > "$out/$module.log" 2>&1
    tally "$out/$module.log" "$module"
  fi
done

# Vectoring CORDIC across idle gaps, two-state here and four-state in the simulator
name=fid_cordic_vector_idle
if build "$name" "${name}_tb" "$rtl/fid_pkg.sv" "$rtl/fid_cordic_vector.sv" "tests/unit/${name}_tb.sv"; then
  echo "[unit] running $name"
  "$out/obj_$name/${name}_tb" "+vectors=$out/vectors/cordic_vector.hex" > "$out/$name.log" 2>&1
  tally "$out/$name.log" "$name"
fi
if command -v "${simulator%% *}" > /dev/null; then
  printf '%s\n' "$rtl/fid_pkg.sv" "$rtl/fid_cordic_vector.sv" "tests/unit/${name}_tb.sv" > "$out/${name}.f"
  echo "[unit] running $name in four states"
  $simulator "$out/${name}.f" "${name}_tb" "+vectors=$out/vectors/cordic_vector.hex" "+suffix=_four_state" \
    > "$out/${name}_four_state.log" 2>&1
  tally "$out/${name}_four_state.log" "${name}_four_state"
else
  echo "FAIL ${name}_four_state: no simulator command ($simulator); set SIMULATOR"
  failed=$((failed + 1))
fi

# Acquisition control with a package copy for each slot count
for slots in 3 5 6; do
  name=fid_acquisition_p$slots
  if [ ! -f "$rtl/fid_acquisition.sv" ]; then
    echo "FAIL $name: $rtl/fid_acquisition.sv is missing"
    failed=$((failed + 1))
    continue
  fi
  mkdir -p "$out/package_p$slots"
  sed -E "s/(parameter int HYPOTHESES = )[0-9]+;/\1$slots;/" "$rtl/fid_pkg.sv" > "$out/package_p$slots/fid_pkg.sv"
  if ! grep -q "HYPOTHESES = $slots;" "$out/package_p$slots/fid_pkg.sv"; then
    echo "FAIL $name: could not set HYPOTHESES in the package copy"
    failed=$((failed + 1))
    continue
  fi
  if build "$name" fid_acquisition_tb "$out/package_p$slots/fid_pkg.sv" "$rtl/fid_acquisition.sv" \
      "$rtl/fid_clock_gate.sv" tb/cells/kit_cells.sv tests/unit/fid_acquisition_tb.sv; then
    echo "[unit] running $name"
    "$out/obj_$name/fid_acquisition_tb" > "$out/$name.log" 2>&1
    tally "$out/$name.log" "$name"
  fi
done

# Hypothesis slot on its gated clock, against the bench's own correlation
name=fid_hypothesis
sources=("$rtl/fid_pkg.sv" "$rtl/$name.sv" "$rtl/fid_clock_gate.sv" tb/cells/kit_cells.sv "tests/unit/${name}_tb.sv")
if [ ! -f "$rtl/$name.sv" ]; then
  echo "FAIL $name: $rtl/$name.sv is missing"
  failed=$((failed + 1))
else
  # Keep loops rolled. Unrolled, the bench's select counts take the C++ build from
  # seconds to about a minute and a half.
  if build "$name" "${name}_tb" --unroll-count 1 "${sources[@]}"; then
    echo "[unit] running $name"
    "$out/obj_$name/${name}_tb" > "$out/$name.log" 2>&1
    tally "$out/$name.log" "$name"
  fi
  if command -v "${simulator%% *}" > /dev/null; then
    printf '%s\n' "${sources[@]}" > "$out/${name}.f"
    echo "[unit] running $name in four states"
    $simulator "$out/${name}.f" "${name}_tb" "+suffix=_four_state" > "$out/${name}_four_state.log" 2>&1
    tally "$out/${name}_four_state.log" "${name}_four_state"
  else
    echo "FAIL ${name}_four_state: no simulator command ($simulator); set SIMULATOR"
    failed=$((failed + 1))
  fi
fi

# Correlator window and pair sums on their gated clock, through resets in traffic
name=fid_partial_sums
sources=("$rtl/fid_pkg.sv" "$rtl/$name.sv" "$rtl/fid_clock_gate.sv" tb/cells/kit_cells.sv "tests/unit/${name}_tb.sv")
if [ ! -f "$rtl/$name.sv" ]; then
  echo "FAIL $name: $rtl/$name.sv is missing"
  failed=$((failed + 1))
else
  if build "$name" "${name}_tb" "${sources[@]}"; then
    echo "[unit] running $name"
    "$out/obj_$name/${name}_tb" > "$out/$name.log" 2>&1
    tally "$out/$name.log" "$name"
  fi
  if command -v "${simulator%% *}" > /dev/null; then
    printf '%s\n' "${sources[@]}" > "$out/${name}.f"
    echo "[unit] running $name in four states"
    $simulator "$out/${name}.f" "${name}_tb" "+suffix=_four_state" > "$out/${name}_four_state.log" 2>&1
    tally "$out/${name}_four_state.log" "${name}_four_state"
  else
    echo "FAIL ${name}_four_state: no simulator command ($simulator); set SIMULATOR"
    failed=$((failed + 1))
  fi
fi

# Scan clock mux in both modes
name=fid_clock_select
sources=("$rtl/$name.sv" tb/cells/kit_cells.sv "tests/unit/${name}_tb.sv")
if [ ! -f "$rtl/$name.sv" ]; then
  echo "FAIL $name: $rtl/$name.sv is missing"
  failed=$((failed + 1))
elif build "$name" "${name}_tb" "${sources[@]}"; then
  echo "[unit] running $name"
  "$out/obj_$name/${name}_tb" > "$out/$name.log" 2>&1
  tally "$out/$name.log" "$name"
fi

# Register bridge with the core reset split across one core edge
name=fid_reg_bridge
sources=("$rtl/fid_sync.sv" "$rtl/$name.sv" "tests/unit/${name}_tb.sv")
if [ ! -f "$rtl/$name.sv" ]; then
  echo "FAIL $name: $rtl/$name.sv is missing"
  failed=$((failed + 1))
else
  if build "$name" "${name}_tb" "${sources[@]}"; then
    echo "[unit] running $name"
    "$out/obj_$name/${name}_tb" > "$out/$name.log" 2>&1
    tally "$out/$name.log" "$name"
  fi
  if command -v "${simulator%% *}" > /dev/null; then
    printf '%s\n' "${sources[@]}" > "$out/${name}.f"
    echo "[unit] running $name in four states"
    $simulator "$out/${name}.f" "${name}_tb" "+suffix=_four_state" > "$out/${name}_four_state.log" 2>&1
    tally "$out/${name}_four_state.log" "${name}_four_state"
  else
    echo "FAIL ${name}_four_state: no simulator command ($simulator); set SIMULATOR"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
