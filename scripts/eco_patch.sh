#!/bin/bash
# Usage: scripts/eco_patch.sh ECO_FOLDER ROUNDS "ROUTER COMMAND" "PROOF COMMAND"
# Plans and applies the patch, and proves the edited netlist against the new one. Where compare points
# fail, the nets matched by signature in their cones alone lose that match in the next round, and a point
# that fails twice running is built from nets of the same structure only.
set -euo pipefail
eco=$1
rounds=$2  # 6 served the trial patch
router=$3
proof=$4

rm -rf "$eco/patch"
mkdir -p "$eco/patch"
: > "$eco/patch/exact.txt"
: > "$eco/patch/ban.txt"
: > "$eco/patch/failed.txt"
python3 scripts/eco_patch.py strip "$eco/synth/vld_gates.v" "$eco/patch/golden.v" scan_out
for round in $(seq 1 "$rounds"); do
    ECO_DIR=$eco ECO_ROUND=$round $router flow/eco_patch.tcl > "$eco/patch/round$round.log" 2>&1 || {
        tail -20 "$eco/patch/round$round.log"; echo "eco_patch: round $round failed"; exit 1; }
    grep -E '^eco(_patch)?: ' "$eco/patch/round$round.log" | grep -v '^eco_patch: sink '
    python3 scripts/eco_patch.py strip "$eco/patch/patched.v" "$eco/patch/candidate.v" scan_out
    $proof "$eco/patch/golden.v" "$eco/patch/candidate.v" "$eco/patch/proof$round" points scan
    failed=$(wc -l < "$eco/patch/proof$round/points.txt")
    echo "eco_patch: round $round compare points that differ $failed"
    if [ "$failed" -eq 0 ]; then
        echo "eco_patch: the patched netlist matches the new netlist at every compare point after $round rounds"
        exit 0
    fi
    sort "$eco/patch/failed.txt" > "$eco/patch/failed.sorted"
    sort "$eco/patch/proof$round/points.txt" | comm -12 - "$eco/patch/failed.sorted" | sort -u - "$eco/patch/exact.txt" -o "$eco/patch/exact.txt"
    python3 scripts/eco_patch.py suspects --trace "$eco/patch/trace.txt" --failed "$eco/patch/proof$round/points.txt" \
        --ban "$eco/patch/ban.txt"
    cp "$eco/patch/proof$round/points.txt" "$eco/patch/failed.txt"
done
echo "eco_patch: compare points still differ after $rounds rounds"
exit 1
