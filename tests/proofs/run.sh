#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=$(realpath -m "${PROOF_OUT:-build/proofs}")
cpus=${PROOF_CPUS:-4-7}
budget=${PROOF_BUDGET:-900}
export TMPDIR=/tmp
mkdir -p "$out"

survivors=(square_bit1 served_seen_low read_hold_inverted tag_format_search expected_lane_ignored
           third_miss write_data_every_cycle)
if [[ $# -gt 0 ]]; then
    names=("$@")
else
    names=("${survivors[@]}")
fi

# describe each mutant: its number in the mutation run, patch, method and unit
describe() {
    defines=""
    harness=""
    depth=""
    case $1 in
        square_bit1)
            number=11; patch=tests/proofs/faults/square_bit1_inverted.patch
            method=equivalence; top=fid_peak_detector; files="fid_pkg.sv fid_peak_detector.sv" ;;
        served_seen_low)
            number=17; patch=tb/faults/served_seen_low.patch; method=miter; harness=register ;;
        read_hold_inverted)
            number=95; patch=tb/faults/read_hold_inverted.patch; method=miter; harness=register ;;
        tag_format_search)
            number=98; patch=tests/proofs/faults/tag_format_not_agreeing.patch
            method=miter; harness=framing; defines="SAME_STATE SEARCH_TAG_FORMAT"; depth=4 ;;
        expected_lane_ignored)
            number=100; patch=tb/faults/expected_lane_ignored.patch; method=miter; harness=framing
            defines="SAME_STATE LANE_RULE"; depth=4 ;;
        third_miss)
            number=101; patch=tests/proofs/faults/third_miss_keeps_candidate.patch
            method=miter; harness=framing; defines="SAME_STATE HEADER_TIMING"; depth=4 ;;
        write_data_every_cycle)
            number=109; patch=tests/proofs/faults/write_data_every_cycle.patch
            method=miter; harness=register ;;
        read_answer_dropped)
            number=91; patch=tests/proofs/faults/read_answer_dropped.patch; method=miter
            harness=register ;;
        deadline_bit5_inverted)
            number=94; patch=tests/proofs/faults/deadline_bit5_inverted.patch; method=miter
            harness=framing; defines="SAME_STATE HEADER_TIMING"; depth=4 ;;
        *)
            echo "proofs: no mutant named $1" >&2
            return 1 ;;
    esac
    case $harness in
        register)
            files="fid_sync.sv fid_reg_bridge.sv fid_reg_port.sv"; multiclock=on ;;
        framing)
            files="fid_pkg.sv fid_input.sv fid_framing.sv"; multiclock=off ;;
    esac
}

# write the Yosys script that reads both copies and the miter
# The register miter needs the global clock, which only Yosys's own reader takes, so the
# mutant is read apart and renamed. The framing miter names registers inside both copies,
# which only slang resolves, so the mutant's module is renamed in its source instead.
write_script() {
    local dir=$1
    local define_options=""
    for define in $defines; do define_options+=" -D$define"; done
    if [[ $harness == register ]]; then
        local tops=""
        for top in fid_reg_port fid_reg_bridge; do tops+=" --top $top"; done
        {
            echo "read_slang$tops $(for file in $files; do printf '%s ' "$dir/rtl/$file"; done)"
            echo "design -stash mutant"
            echo "read_slang$tops $(for file in $files; do printf '%s ' "$root/rtl/$file"; done)"
            for top in fid_reg_port fid_reg_bridge; do
                echo "design -copy-from mutant -as mutant_$top $top"
            done
            echo "read_verilog -formal -sv$define_options $root/tests/proofs/register_harness.sv"
        } > "$dir"/miter.ys
    else
        sed 's/^module fid_framing\b/module mutant_fid_framing/' "$dir"/rtl/fid_framing.sv > "$dir"/mutant_fid_framing.sv
        echo "read_slang$define_options --top framing_harness $(for file in $files; do printf '%s ' "$root/rtl/$file"; done)$dir/mutant_fid_framing.sv $root/tests/proofs/framing_harness.sv" > "$dir"/miter.ys
    fi
    {
        echo "hierarchy -top ${harness}_harness"
        echo "proc"
        echo "flatten"
    } >> "$dir"/miter.ys

    # Prove by abc pdr, or by k-induction where invariants are written into the miter.
    local prove_engine="abc pdr" prove_depth=""
    if [[ -n $depth ]]; then
        prove_engine="smtbmc yices"
        prove_depth="prove: depth $depth"
    fi
    cat > "$dir"/miter.sby <<EOF
[tasks]
prove
reach

[options]
prove: mode prove
$prove_depth
reach: mode cover
reach: depth 90
multiclock $multiclock
timeout $budget

[engines]
prove: $prove_engine
reach: smtbmc yices

[script]
script $dir/miter.ys
EOF
}

# run one sby task and print its outcome
run_task() {
    local dir=$1 task=$2
    set +e
    timeout --kill-after=30 $((budget + 120)) taskset -c "$cpus" \
        sby -f "$dir"/miter.sby "$task" > "$dir/$task.log" 2>&1
    set -e
    status=$(awk '{print $1; exit}' "$dir/miter_$task/status" 2>/dev/null || echo ERROR)
}

passed=0
failed=0
for name in "${names[@]}"; do
    describe "$name" || { failed=$((failed + 1)); continue; }
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    start=$SECONDS
    echo "proofs: $name (mutant $number), $method, patch $patch"

    # plant the mutant in a copy of the RTL
    cp -r rtl "$dir"/
    patch -s -p1 -d "$dir" < "$patch"

    if [[ $method == equivalence ]]; then
        # shellcheck disable=SC2086
        if EQUIVALENCE_CPUS=$cpus tools/unit_equivalence.sh --out "$dir"/equivalence --top "$top" \
            --budget "$budget" rtl "$dir"/rtl $files | sed 's/^/proofs:   /'; then
            result="PASS"; detail="equivalent, mode settled"
        else
            result="FAIL"; detail="not proved, see $dir/equivalence/equivalence.log"
        fi
    else
        write_script "$dir"

        # check that the assumptions still let an access or a tag through
        echo "proofs:   reaching a full access or tag under the assumptions"
        run_task "$dir" reach
        reach=$status
        echo "proofs:   reach $reach"

        # prove the miter
        echo "proofs:   proving the miter, budget $budget s"
        run_task "$dir" prove
        case $status in
            PASS)
                if [[ -n $depth ]]; then
                    result="PASS"; detail="proved equivalent by k-induction at depth $depth"
                else
                    result="PASS"; detail="proved equivalent by abc pdr"
                fi ;;
            FAIL)
                step=$(grep -o "failed assertion.* step [0-9]*" "$dir/prove.log" | head -1 | grep -o "[0-9]*$" || echo "?")
                line=$(grep -o "${harness}_harness.sv:[0-9]*" "$dir/prove.log" | head -1 | cut -d: -f2)
                [[ -n $line ]] && echo "proofs:   failed: $(sed -n "${line}p" tests/proofs/${harness}_harness.sv | sed 's/^ *//')"
                result="FAIL"; detail="counterexample at step $step, $dir/miter_prove/engine_0/trace.vcd" ;;
            TIMEOUT|UNKNOWN)
                result="FAIL"; detail="undecided ($status)" ;;
            *)
                result="FAIL"; detail="the proof did not run ($status), see $dir/prove.log" ;;
        esac
        if [[ $result == PASS && $reach != PASS ]]; then
            result="FAIL"; detail="proved, but the assumptions reach no access or tag ($reach)"
        fi
    fi

    echo "proofs: $result  mutant $number $name ($detail, $((SECONDS - start)) s)"
    if [[ $result == PASS ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "proofs: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
