#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
seeds=${1:-5}  # seeds of each trace
build=${UNIT_BUILD:-build}/back
mkdir -p "$build"
failures=0
options="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"

# COEFFICIENT UNIT AT 4 AND 8 LANES
for lanes in 4 8; do
  if ! verilator $options --top-module coef_tb -GCOEF_LANES=$lanes --Mdir "$build/coef$lanes" -o bench \
      rtl/vld_pkg.sv rtl/vld_coef.sv rtl/vld_coef_store.sv rtl/vld_queue.sv rtl/vld_outq.sv rtl/vld_rf_128x64.sv \
      tb/models/fakeregfile_128x64.sv tb/unit/coef_tb.sv > "$build/coef$lanes.log" 2>&1; then
    echo "coef lanes $lanes: BUILD FAIL (see $build/coef$lanes.log)"
    exit 1
  fi
  for seed in $(seq 1 "$seeds"); do
    result=$("$build/coef$lanes/bench" +verilator+seed+$seed | grep -v "^- " | tr '\n' ' ')
    echo "coef lanes $lanes seed $seed: $result"
    case "$result" in *"BENCH PASS"*) ;; *) failures=$((failures + 1)) ;; esac
  done
done

# MOTION-VECTOR UNIT
if ! verilator $options --top-module mv_tb --Mdir "$build/mv" -o bench \
    rtl/vld_pkg.sv rtl/vld_mv.sv rtl/vld_mv_h264.sv rtl/vld_mv_mpeg2.sv rtl/vld_mv_context.sv \
    rtl/vld_intra_modes.sv rtl/vld_ram_256x64.sv tb/models/fakeram_256x64.sv tb/unit/mv_tb.sv > "$build/mv.log" 2>&1; then
  echo "mv: BUILD FAIL (see $build/mv.log)"
  exit 1
fi
for seed in $(seq 1 "$seeds"); do
  for trace in "h264 --width $((seed * 23 % 61 + 1))" "h264 --width 480" "mpeg2"; do
    python3 tb/unit/mv_trace.py $trace --seed $seed --out "$build/trace" > /dev/null || exit 1
    result=$("$build/mv/bench" +verilator+seed+$seed +trace=$build/trace | grep -v "^- " | tail -n 1)
    echo "mv $trace seed $seed: $result"
    [ "$result" = "BENCH PASS" ] || failures=$((failures + 1))
  done
done

echo "$failures failed"
[ "$failures" -eq 0 ]
