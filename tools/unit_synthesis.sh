#!/usr/bin/env bash
# Synthesis of one unit alone at a clock period

set -euo pipefail

usage() {
    echo "usage: tools/unit_synthesis.sh --out DIR --top MODULE --period PS [--input-delay PS] RTL_DIR FILE..." >&2
    echo "  FILE names the unit's sources relative to RTL_DIR, package first" >&2
    echo "  the inputs arrive --input-delay after the clock (80 ps, a flop's clock to output)" >&2
    exit 4
}

out=""
top=""
period=""
input_delay=80
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        --input-delay) input_delay=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) break ;;
    esac
done
[[ -n $out && -n $top && -n $period && $# -ge 2 ]] || usage
rtl_dir=$(realpath -e "$1")
shift
files=("$@")
mkdir -p "$out"
out=$(realpath "$out")
cpus=${SYNTHESIS_CPUS:-0-3}
library_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM

# Read the libraries, keep the flops and registers as the design's synthesis does, and
# constrain the one clock and the ports
cat > "$out"/unit.tcl <<EOF
set_thread_count 4
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $library_dir/asap7sc7p5t_\${group}_\${vt}_SS_nldm_*.lib*]
    }
}
read_liberty {*}\$libraries
set_dont_use {DFFHQx4_* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL* *xp*_ASAP7* *x1p*_ASAP7*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top ${files[*]/#/$rtl_dir/}
create_clock -name clk -period $period [get_ports clk]
set_input_delay $input_delay -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
synthesize -effort medium -goal balanced
report_results
report_checks -path_count 3 > $out/paths.rpt
EOF

echo "unit synthesis: $top at $period ps"
if ! taskset -c "$cpus" gatesyn "$out"/unit.tcl > "$out"/synthesis.log 2>&1; then
    echo "unit synthesis: FAIL (synthesis failed, see $out/synthesis.log)"
    exit 1
fi

# Refuse a run whose constraints did not all hold
if grep -E "SDC-0|invalid command" "$out"/synthesis.log; then
    echo "unit synthesis: FAIL (a constraint was not taken, see $out/synthesis.log)"
    exit 1
fi

# Report the estimate of the layout
line=$(grep "FLOW-040" "$out"/synthesis.log | head -1)
if [[ -z $line ]]; then
    echo "unit synthesis: FAIL (no estimate in $out/synthesis.log)"
    exit 1
fi
cells=$(echo "$line" | grep -o '[0-9]* cells' | cut -d' ' -f1)
area=$(echo "$line" | grep -o 'area [0-9.]*' | cut -d' ' -f2)
if slack=$(echo "$line" | grep -o 'met with [0-9]* ps' | grep -o '[0-9]*'); then
    :
else
    slack=-$(echo "$line" | grep -o 'missed by [0-9]* ps' | grep -o '[0-9]*')
fi
echo "unit synthesis: $top period $period ps, slack $slack ps, $cells cells, area $area um2"
