#!/bin/bash
# Usage: tools/equiv.sh NETLIST FOLDER [scan]
set -euo pipefail
netlist=$1
folder=$(readlink -f "$(dirname "$2")")/$(basename "$2")
scan=${3:-}
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')

# LIBRARIES
# eqcheck refuses paths through links, so every path is resolved first.
libs=$(tclsh <<'TCL'
source flow/config.tcl
puts [join [concat $slow_libs $macro_libs] " "]
TCL
)
lib_flags=$(for lib in $libs; do echo --lib "$lib"; done)
lib_list=$(for lib in $libs; do echo -n "'$lib', "; done)

# REFERENCE AND NETLIST
# Scan outputs exist only behind the stitch, so they leave both sides; scan_en is held at 0.
rm -rf "$folder"
mkdir -p "$folder/in"
remove=()
constants=""
if [ "$scan" = scan ]; then
    remove=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
fi
gatesyn ref --top "$top" $lib_flags "${remove[@]}" -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" \
    $(cat build/synth/rtl_files.txt) > "$folder/ref.log" 2>&1
cp "$netlist" "$folder/in/net.v"
cp -r build/synth/stages "$folder/in/stages"

# JOB
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axil_clk']
control_rule: off
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
$constants
YAML

cd "$folder"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -m1 'Verdict' run.log || tail -5 run.log
exit $status
