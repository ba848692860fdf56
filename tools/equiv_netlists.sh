#!/bin/bash
# Usage: tools/equiv_netlists.sh GOLDEN CANDIDATE FOLDER [points] [scan]
# Two netlists of the same registers, compared register by register. With points, every compare point is
# decided and the differing ones are listed in FOLDER/points.txt, for an edit; the run then passes only
# when the sweep itself ran.
set -euo pipefail
golden=$1
candidate=$2
folder=$(readlink -f "$(dirname "$3")")/$(basename "$3")
shift 3
points=0
constants=""
for word in "$@"; do
    case $word in
        points) points=1 ;;
        scan) constants="constants: {scan_en: 0}" ;;
        *) echo "equiv_netlists: unknown word $word"; exit 1 ;;
    esac
done

# LIBRARIES
libs=$(tclsh <<'TCL'
source flow/config.tcl
puts [join [concat $slow_libs $macro_libs] " "]
TCL
)
lib_list=$(for lib in $libs; do echo -n "'$lib', "; done)

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"
search=""
if [ $points = 1 ]; then
    search="search: points
max_reported_differences: 1000000"
fi

cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'vld'
verilog_design2_top: 'vld'
liberty_files: [${lib_list%, }]
mode: strict
registers: paired
clock: ['clk', 'axil_clk']
control_rule: off
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
$search
$constants
YAML

cd "$folder"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -m1 'Verdict' run.log || tail -5 run.log
if [ $points = 1 ]; then
    # exit 2 with points left is the expected end of a sweep; the points are then read from the report
    python3 - <<'PY' || exit 1
import json, sys
report = json.load(open("report.json"))
reasons = report.get("reasons") or []
objects = []
for reason in reasons:
    if reason.get("code") != "points-left":
        sys.exit(f"equiv_netlists: sweep ended with {reason.get('code')}: {reason.get('detail')}")
    if "0 are not decided" not in reason.get("detail", ""):
        sys.exit(f"equiv_netlists: undecided points: {reason.get('detail')}")
    objects += reason.get("objects", [])
if report.get("verdict") not in ("EQUIVALENT", "INCONCLUSIVE"):
    sys.exit(f"equiv_netlists: sweep verdict {report.get('verdict')}")
if report.get("verdict") == "INCONCLUSIVE" and not reasons:
    sys.exit("equiv_netlists: inconclusive sweep without a list of points")
with open("points.txt", "w") as out:
    for item in objects:
        kind, point = item.split(" ", 1)
        if kind != "differs":
            sys.exit(f"equiv_netlists: point {item}")
        out.write(point + "\n")
print(f"equiv_netlists: {len(objects)} compare points differ")
PY
    exit 0
fi
exit $status
