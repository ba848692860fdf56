#!/bin/bash
set -eu
out=$1
source_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
files=$(ls "$source_dir"/asap7sc7p5t_*_RVT_*.v)
[ -n "$files" ] || { echo "FAIL cell models: none under $source_dir"; exit 1; }
: > "$out/cells.f"
for file in $files "$source_dir/empty.v"; do
    name=$(basename "$file")
    cp "$file" "$out/$name"
    echo "$out/$name" >> "$out/cells.f"
    # The kit ships RVT models only, and the three flavors share one function. The LVT and SLVT copies
    # take their own cell names and drop the primitives, which the RVT file already defines.
    for tag in L SL; do
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" |
            sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" > "$out/${name%.v}_$tag.v"
        echo "$out/${name%.v}_$tag.v" >> "$out/cells.f"
    done
done
