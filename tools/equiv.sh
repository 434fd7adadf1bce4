#!/bin/bash
# ============================================================================
# equiv.sh  eqcheck job for a placed netlist against the RTL
# ============================================================================
# equiv.sh TOP NETLIST FILELIST STAGES WORK
# Scan is compared in functional mode: scan_en is held low, and scan_out is
# taken off both designs, since only the netlist drives it.

set -euo pipefail
top=$1
netlist=$2
filelist=$3
stages=$4
work=$(mkdir -p "$5" && realpath "$5")
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

# Liberty of every Vt at the slow corner, unpacked
libs=$(tclsh <<TCL
source $root/flow/common/asap7.tcl
puts [join [asap7_liberty SS] \n]
TCL
)
lib_args=()
lib_list=()
for lib in $libs; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) gunzip -c "$lib" > "$work/in/$name" ;;
        *) cp "$lib" "$work/in/$name" ;;
    esac
    lib_args+=(--lib "$work/in/$name")
    lib_list+=("'in/$name'")
done

gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" -f "$filelist"

# scan_out becomes a plain wire of the netlist
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text)
open(target, "w").write(text)
PY

libs_yaml=$(IFS=,; echo "${lib_list[*]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs_yaml]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1200
report_json: report.json
log_file: equiv.log
YAML

cd "$work"
eqcheck --config job.yaml
