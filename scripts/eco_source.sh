#!/bin/bash
# Usage: scripts/eco_source.sh FOLDER "SOURCES" PATCH...
set -euo pipefail
folder=$1
sources=$2
shift 2

rm -rf "$folder"
mkdir -p "$folder"
git ls-files -z $sources | tar --null -cf - -T - | tar -xf - -C "$folder"
echo "eco_source: $(git ls-files $sources | wc -l) committed files copied to $folder"

for patch in "$@"; do
    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$folder" -i "$(readlink -f "$patch")"
    echo "eco_source: applied $patch"
done
find "$folder" -name '*.rej' -o -name '*.orig' | grep -q . && { echo "eco_source: rejected hunks in $folder"; exit 1; }
echo "eco_source: $# patches applied"
