#!/bin/sh
# Cell counts against the number of hypothesis slots
# Usage: tools/p_sweep.sh OUT_DIR P... ; the package is edited in a copy under OUT_DIR.
set -eu
out=$1
shift
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for p in "$@"; do
    dir=$out/p$p
    mkdir -p "$dir"
    sed "s/parameter int HYPOTHESES = [0-9]*;/parameter int HYPOTHESES = $p;/" rtl/fid_pkg.sv > "$dir/fid_pkg.sv"
    grep -q "HYPOTHESES = $p;" "$dir/fid_pkg.sv"
    list=$(echo "$files" | sed "s#rtl/fid_pkg.sv#$dir/fid_pkg.sv#")
    echo "p_sweep: synthesizing with HYPOTHESES = $p"
    SYNTH_TOP=sacile_fid SYNTH_FILES="$list" SYNTH_SDC=constraints/rate_a.sdc SYNTH_OUT="$dir" \
        SYNTH_THREADS=${THREADS:-4} gatesyn tools/synth.tcl > "$dir/synth.log" 2>&1
    grep "FLOW-040" "$dir/synth.log"
done
