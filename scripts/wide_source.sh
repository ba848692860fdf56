#!/bin/bash
# Usage: scripts/wide_source.sh FOLDER
# The derivative's tree: the block's committed sources, then the whole files of wide/ and the cases of
# tests/cases/wide/ laid over them. Only committed files are copied, unless WIDE_UNCOMMITTED=1 takes the
# working tree's files under wide/ and tests/cases/wide/ as well.
set -euo pipefail
folder=$1
sources="rtl tb model tests fw design.json tools/bench_sim.sh"

scripts/eco_source.sh "$folder" "$sources"
rm -rf "$folder/tests/cases/wide"

if [ "${WIDE_UNCOMMITTED:-0}" = 1 ]; then
    list() { git ls-files --cached --others --exclude-standard -- "$@"; }
else
    list() { git ls-files -- "$@"; }
fi

count=0
while IFS= read -r path; do
    [ -f "$path" ] || continue
    case $path in
        wide/*) target=${path#wide/} ;;
        tests/cases/wide/*) target=tests/cases/${path#tests/cases/wide/} ;;
    esac
    mkdir -p "$folder/$(dirname "$target")"
    cp "$path" "$folder/$target"
    count=$((count + 1))
done < <(list wide tests/cases/wide)
echo "wide_source: $count files of wide/ and tests/cases/wide/ laid over the sources in $folder"
