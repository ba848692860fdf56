#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
seeds=${1:-5}  # seeds of each trace
build=${UNIT_BUILD:-build}/mv
mkdir -p "$build"
passed=0
failures=0
options="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"

# MOTION-VECTOR UNIT
if ! verilator $options --top-module mv_tb --Mdir "$build/obj" -o bench \
    rtl/vld_pkg.sv rtl/vld_mv.sv rtl/vld_mv_h264.sv rtl/vld_mv_mpeg2.sv rtl/vld_mv_context.sv \
    rtl/vld_intra_modes.sv rtl/vld_ram_256x128.sv tb/models/fakeram_256x128.sv tb/unit/mv_tb.sv \
    > "$build/build.log" 2>&1; then
  echo "mv: BUILD FAIL (see $build/build.log)"
  exit 1
fi

# TRACES
# Every trace's coverage lines are kept, and their sums are printed at the end.
rm -f "$build/coverage.txt"
for seed in $(seq 1 "$seeds"); do
  for trace in "h264 --width $((seed * 23 % 61 + 1))" "h264 --width $((seed % 3 + 1))" "h264 --width 480" \
      "directed" "mpeg2"; do
    if ! python3 tb/unit/mv_trace.py $trace --seed $seed --out "$build/trace" > "$build/trace.log" 2>&1; then
      echo "mv $trace seed $seed: TRACE FAIL"
      cat "$build/trace.log"
      failures=$((failures + 1))
      continue
    fi
    grep "^- " "$build/trace.log" >> "$build/coverage.txt"
    output=$("$build/obj/bench" +verilator+seed+$seed +trace=$build/trace)
    result=$(echo "$output" | grep -v "^- " | tail -n 1)
    echo "$output" | grep "^- MVD" >> "$build/coverage.txt"
    echo "mv $trace seed $seed: $result"
    if [ "$result" = "BENCH PASS" ]; then
      passed=$((passed + 1))
    else
      echo "$output" | head -n 12
      failures=$((failures + 1))
    fi
  done
done

# COVERAGE
awk -F': ' '/^- MVD/ { split($2, a, " "); if (least == "" || a[2] < least) least = a[2]; next }
            { total[$1] += $2 }
            END { for (name in total) printf "%s: %d\n", name, total[name];
                  if (least != "") printf "- MVD interval: least %d cycles\n", least }' \
    "$build/coverage.txt" | sort

echo "$passed passed, $failures failed"
[ "$failures" -eq 0 ]
