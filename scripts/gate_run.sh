#!/bin/bash
set -u
name=$1
netlist=$2
bench=$3
top=$4
folder=$5
shift 5
models=${CHECK_MODELS:-build/checks/models.f}
for file in "$netlist" "$bench" "$models"; do
    [ -f "$file" ] || { echo "$name FAIL: missing $file"; exit 1; }
done
mkdir -p "$folder"
{ cat "$models"; echo "+incdir+$folder"; echo "$netlist"; echo "$bench"; } > "$folder/files.f"
start=$(date +%s)
timeout "${CHECK_TIMEOUT:-1800}" tools/gate_sim.sh "$folder/files.f" "$top" "$@" > "$folder/sim.log" 2>&1
status=$?
verdict=$(grep -E "^[A-Z0-9_]+ (PASS|FAIL)" "$folder/sim.log" | tail -1)
grep -E "^[a-z0-9_]+: " "$folder/sim.log" | tail -40
if [ $status -eq 0 ] && [[ "$verdict" == *" PASS"* ]]; then
    echo "$name PASS: $netlist in $(( $(date +%s) - start )) s, log $folder/sim.log"
    exit 0
fi
[ $status -ne 124 ] || verdict="timed out after ${CHECK_TIMEOUT:-1800} s"
[ -n "$verdict" ] || grep -m 5 -iE "error|fatal" "$folder/sim.log"
echo "$name FAIL: $netlist in $(( $(date +%s) - start )) s (exit $status, ${verdict:-no verdict}), log $folder/sim.log"
exit 1
