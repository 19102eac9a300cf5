#!/usr/bin/env bash
# Sacile-FID equivalence check

set -euo pipefail

usage() {
    echo "usage: tools/equivalence.sh [--out DIR] [--stages DIR] [--budget SECONDS] NETLIST RTL..." >&2
    echo "  NETLIST is a layout database (.odb) or a Verilog netlist (.v)" >&2
    exit 4
}

out=""
stages=""
budget=300
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) break ;;
    esac
done
[[ $# -ge 2 ]] || usage

# Resolve every path before leaving the caller's folder
# The checker refuses a path through a symbolic link, and build/ is one.
netlist=$(realpath -e "$1")
shift
rtl=()
for file in "$@"; do
    rtl+=("$(realpath -e "$file")")
done
[[ -n $stages ]] && stages=$(realpath -e "$stages")
root=$(realpath "$(dirname "$0")/..")
cd "$root"
[[ -n $out ]] || out=$(realpath -m build)/equivalence
mkdir -p "$out"
out=$(realpath "$out")

cpus=${EQUIVALENCE_CPUS:-8-11}
threads=4
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
sdc=$(python3 -c 'import json; print(json.load(open("design.json"))["flow"]["sdc"][0])')
start=$SECONDS

step() {
    echo "equivalence: $* ($((SECONDS - start)) s)"
}

fail() {
    echo "equivalence: FAIL ($*)"
    exit 1
}

# Start from an empty folder
rm -rf "$out"/inputs "$out"/synthesis "$out"/eqcheck.work.* "$out"/*.log "$out"/*.tcl "$out"/report.json "$out"/job.yaml
mkdir -p "$out"/inputs "$out"/synthesis

# Read the slow corner libraries and the SRAM
libraries=()
for vt in RVT LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
    done
done
libraries+=("$platform/lib/NLDM/fakeram_256x64.lib")

# Write the netlist from the layout database
# Tap and other physical-only cells have no logic and no Liberty view, so they are left out.
case $netlist in
    *.odb)
        step "writing the netlist of $(basename "$netlist")"
        cat > "$out"/write_netlist.tcl <<EOF
read_db $netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [\$library getMasters] {
        set signal 0
        foreach mterm [\$master getMTerms] {
            if {[\$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!\$signal} { lappend physical [\$master getName] }
    }
}
write_verilog -remove_cells \$physical $out/inputs/layout.v
EOF
        taskset -c "$cpus" laypnr -threads $threads -no_splash -exit \
            -log "$out"/write_netlist.log "$out"/write_netlist.tcl > /dev/null \
            || fail "the netlist could not be written, see $out/write_netlist.log"
        ;;
    *.v)
        cp "$netlist" "$out"/inputs/layout.v
        ;;
    *)
        usage
        ;;
esac

# Take the scan outputs off a copy of the netlist
# The chains are stitched only in the layout, so the RTL ties scan_out to 0. The port
# becomes an internal wire, which leaves the last flop of each chain in the netlist.
step "taking scan_out off the netlist"
python3 - "$out"/inputs/layout.v "$out"/inputs/netlist.v <<'EOF' || fail "scan_out not found in the netlist"
import re
import sys

text = open(sys.argv[1]).read()
header, close, body = text.partition(");")
opening = header.index("(") + 1
ports = [port.strip() for port in header[opening:].split(",")]
if "scan_out" not in ports:
    sys.exit(1)
ports.remove("scan_out")
header = header[:opening] + ",\n    ".join(ports)
body, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;",
                      body, count=1, flags=re.M)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(header + close + body)
EOF
rm "$out"/inputs/layout.v

# Write the reference from the RTL, without scan_out
step "writing the reference of $top from ${#rtl[@]} RTL files"
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
taskset -c "$cpus" gatesyn ref --top "$top" "${library_options[@]}" --blackbox fakeram_256x64 \
    --remove-port scan_out --threads $threads --findings "$out"/inputs/reference.findings \
    -o "$out"/inputs/reference.v "${rtl[@]}" > "$out"/reference.log 2>&1 \
    || fail "the reference could not be written, see $out/reference.log"
grep -E "^x " "$out"/inputs/reference.findings | sed 's/^/equivalence: reference holds /' || true

# Get the stages of synthesis for hints
# Without a stages folder from the flow, synthesis runs again with -stages added. It gives
# the same netlist byte for byte, so the stages describe the netlist that was placed.
if [[ -n $stages ]]; then
    step "copying the synthesis stages"
    cp -r "$stages" "$out"/inputs/stages
else
    step "synthesizing $top again for its stages"
    cat > "$out"/synthesis/with_stages.tcl <<'EOF'
rename synthesize synthesize_without_stages
proc synthesize {args} {
    if {"-stages" ni $args} { lappend args -stages $::env(SYNTH_OUT)/stages }
    synthesize_without_stages {*}$args
}
source tools/synth.tcl
EOF
    SYNTH_TOP=$top SYNTH_FILES="${rtl[*]}" SYNTH_SDC=$sdc SYNTH_OUT="$out"/synthesis \
        SYNTH_THREADS=$threads SYNTH_LIB_DIR="$platform"/lib/NLDM \
        taskset -c "$cpus" gatesyn "$out"/synthesis/with_stages.tcl > "$out"/synthesis/synth.log 2>&1 \
        || fail "synthesis failed, see $out/synthesis/synth.log"
    grep -F "[FLOW-040]" "$out"/synthesis/synth.log | sed 's/^/equivalence: /'
    mv "$out"/synthesis/stages "$out"/inputs/stages
fi

# Fill in the job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" tools/equivalence.yaml > "$out"/job.yaml

# Run the proof
# The wall budget bounds the search; the timeout only catches a checker that hangs past it.
step "proving the netlist equal to the RTL, budget $budget s"
cd "$out"
set +e
timeout --kill-after=30 $((budget + 300)) taskset -c "$cpus" eqcheck --config job.yaml 2>&1 \
    | tee equivalence.log | grep --line-buffered -E "search is at work|Verdict"
status=${PIPESTATUS[0]}
set -e

# Report the verdict
verdict=$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2>/dev/null || echo none)
seconds=$((SECONDS - start))
if [[ $status -eq 0 ]]; then
    echo "equivalence: PASS ($verdict, $seconds s)"
    exit 0
fi
case $status in
    1) reason="not equivalent" ;;
    2) reason="no answer within the budget" ;;
    3) reason="the netlist was refused" ;;
    4) reason="the job, a library or the reference was refused" ;;
    124|137) reason="the checker was stopped after $((budget + 300)) s" ;;
    *) reason="the checker could not run" ;;
esac
echo "equivalence: see $out/eqcheck.log and $out/report.json"
echo "equivalence: FAIL ($verdict, exit $status: $reason, $seconds s)"
exit 1
