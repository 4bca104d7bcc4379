#!/bin/bash
set -euo pipefail

level=$1
netlist=$2
hints=$3
out=$4
clocks=$5
boxes=$6
shift 6

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for tag in RVT LVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_64x28.lib")

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

# REFERENCE
# The chains are stitched in layout, so scan_out is compared in neither design.
box_options=()
for box in $boxes; do box_options+=(--blackbox "$box"); done
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/reference.v" "$@" > "$out/reference.log" 2>&1 \
    || { tail -n 20 "$out/reference.log"; exit 1; }

# NETLIST
python3 - "$netlist" "$out/in/netlist.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", text, re.S)
ports = ",".join(port for port in head[1].split(",") if port.strip() != "scan_out")
text = text[:head.start(1)] + ports + text[head.end(1):]
text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output scan_out in {top}")
open(target, "w").write(text)
EOF
cp -r "$hints" "$out/in/hints"

# JOB
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    printf "clock: [%s]\n" "$(printf "'%s', " $clocks | sed 's/, $//')"
    echo "clock_gates: as_enables"
    echo "constants: {scan_en: 0}"
    # Several clocks leave glitches and crossings to the crossing check of sign-off.
    [ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off"
    echo "hints: ['in/hints']"
    echo "budget_wall_s: 1800"
    echo "threads: 4"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -n 20 eqcheck.out; exit 1; }
grep -m1 "Verdict" eqcheck.out
