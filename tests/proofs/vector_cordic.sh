#!/usr/bin/env bash
# Vectoring CORDIC and peak detector against an earlier commit

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
    echo "usage: tests/proofs/vector_cordic.sh [--patch FILE] [--no-exhaustive] GOLDEN_COMMIT" >&2
    echo "  GOLDEN_COMMIT holds a CORDIC that finds its own first signs, such as release 1.1 (0b1eb31)" >&2
    echo "  --patch plants a fault in a copy of the RTL, to see the checks fail" >&2
    echo "  --no-exhaustive leaves out the comparison of every input, for a fault in the peak detector" >&2
    exit 4
}

patch_file=""
exhaustive=1
while [[ $# -gt 0 ]]; do
    case $1 in
        --patch) patch_file=$(realpath -e "$2"); shift 2 ;;
        --no-exhaustive) exhaustive=0; shift ;;
        -*) usage ;;
        *) break ;;
    esac
done
[[ $# -eq 1 ]] || usage
golden=$1
out=$(realpath -m "${PROOF_OUT:-build/proofs/vector_cordic}")
cpus=${PROOF_CPUS:-4-7}
parts=4
values=32768
export TMPDIR=/tmp
start=$SECONDS

step() {
    echo "vector_cordic: $* ($((SECONDS - start)) s)"
}

passed=0
failed=0
result() {
    echo "vector_cordic: $1 $2"
    if [[ $1 == PASS ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# Copy both RTLs, with the fault in the candidate's
rm -rf "$out"
mkdir -p "$out"/golden "$out"/candidate
git archive "$golden" rtl | tar -x -C "$out"/golden
cp -r rtl "$out"/candidate/
if [[ -n $patch_file ]]; then
    step "planting $(basename "$patch_file")"
    patch -s -p1 -d "$out"/candidate < "$patch_file"
fi

# Prove the peak detector's earlier outputs unchanged
# Its registers correspond one to one. The wrapper leaves the signs' port open, so the
# signs and their register are not part of this proof.
step "peak detector at its earlier ports"
for side in golden candidate; do
    cp tests/proofs/peak_detector_ports.sv "$out/$side/rtl/"
done
if EQUIVALENCE_CPUS=$cpus tools/unit_equivalence.sh --out "$out"/peak_detector --top peak_detector_ports \
    "$out"/golden/rtl "$out"/candidate/rtl fid_pkg.sv fid_peak_detector.sv peak_detector_ports.sv \
    | sed 's/^/vector_cordic:   /'; then
    result PASS "peak_detector_ports (equivalent)"
else
    result FAIL "peak_detector_ports (not proved, see $out/peak_detector)"
fi

# Prove the registered signs those of the registered winner
# The earlier detector, with the signs found from its peak register by the package's
# function, stands as the reference. With the comparison below, which gives the CORDIC
# the same function's signs, this covers the signs from the correlation to the angle.
step "peak detector's signs against those of its registered winner"
mkdir -p "$out"/signs/golden "$out"/signs/candidate
cp "$out"/candidate/rtl/fid_pkg.sv "$out"/signs/golden/
cp "$out"/golden/rtl/fid_peak_detector.sv "$out"/signs/golden/
cp tests/proofs/peak_detector_signs_reference.sv "$out"/signs/golden/peak_detector_signs.sv
cp "$out"/candidate/rtl/fid_pkg.sv "$out"/candidate/rtl/fid_peak_detector.sv "$out"/signs/candidate/
cp tests/proofs/peak_detector_signs.sv "$out"/signs/candidate/peak_detector_signs.sv
if EQUIVALENCE_CPUS=$cpus tools/unit_equivalence.sh --out "$out"/peak_signs --top peak_detector_signs \
    "$out"/signs/golden "$out"/signs/candidate fid_pkg.sv fid_peak_detector.sv peak_detector_signs.sv \
    | sed 's/^/vector_cordic:   /'; then
    result PASS "peak_detector_signs (equivalent)"
else
    result FAIL "peak_detector_signs (not proved, see $out/peak_signs)"
fi

# Build the comparison of every input, with the earlier CORDIC renamed
if [[ $exhaustive -eq 0 ]]; then
    step "the comparison of every input is left out (--no-exhaustive)"
    echo "vector_cordic: $passed passed, $failed failed, the comparison of every input not run ($((SECONDS - start)) s)"
    [[ $failed -eq 0 ]] && exit 3
    exit 1
fi
step "building the comparison of every input"
sed 's/^module fid_cordic_vector\b/module golden_fid_cordic_vector/' "$out"/golden/rtl/fid_cordic_vector.sv \
    > "$out"/golden_fid_cordic_vector.sv
if ! verilator --binary --timing -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cordic_exhaustive_tb \
    --Mdir "$out"/obj -o cordic_exhaustive_tb "$out"/candidate/rtl/fid_pkg.sv "$out"/golden_fid_cordic_vector.sv \
    "$out"/candidate/rtl/fid_cordic_vector.sv tests/proofs/cordic_exhaustive_tb.sv > "$out"/build.log 2>&1; then
    tail -n 20 "$out"/build.log
    result FAIL "cordic_exhaustive (build failed, see $out/build.log)"
else
    # Run the x values in parts side by side
    step "comparing the angles of every input in $parts parts on CPUs $cpus"
    pids=()
    for ((part = 0; part < parts; part++)); do
        first=$((part * values / parts))
        last=$(((part + 1) * values / parts - 1))
        taskset -c "$cpus" "$out"/obj/cordic_exhaustive_tb +first_x=$first +last_x=$last \
            > "$out"/exhaustive_$part.log 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || true
    done

    # Count the angles that each part found equal
    total=0
    bad=0
    for ((part = 0; part < parts; part++)); do
        log=$out/exhaustive_$part.log
        grep -E "^(PASS|FAIL|  )" "$log" | head -n 12 | sed "s/^/vector_cordic:   part $part: /" || true
        line=$(grep "^PASS cordic_exhaustive" "$log" || true)
        if [[ -n $line ]]; then
            total=$((total + $(echo "$line" | grep -o '[0-9]* angles' | cut -d' ' -f1)))
        else
            bad=$((bad + 1))
        fi
    done
    if [[ $bad -eq 0 && $total -eq $((values * values)) ]]; then
        result PASS "cordic_exhaustive ($total angles equal)"
    else
        result FAIL "cordic_exhaustive ($bad of $parts parts failed or gave no result)"
    fi
fi

echo "vector_cordic: $passed passed, $failed failed ($((SECONDS - start)) s)"
[[ $failed -eq 0 ]]
