#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
build=${UNIT_BUILD:-build/unit}/frontend
mkdir -p "$build"

rtl="rtl/vld_pkg.sv rtl/vld_rf_64x64.sv rtl/vld_ram_256x128.sv rtl/vld_fifo.sv rtl/vld_window.sv
     rtl/vld_expgolomb.sv rtl/vld_lookup.sv rtl/vld_cavlc_tables.sv rtl/vld_cavlc.sv rtl/vld_mpeg2_block.sv
     rtl/vld_frontend.sv rtl/vld_table.sv tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x128.sv"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module vld_frontend_tb \
    --Mdir "$build/obj" -o bench $rtl tb/unit/vld_frontend_tb.sv > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "BUILD FAIL"
  exit 1
fi

failed=0
run() {
  local name=$1 kind=$2 case=$3
  shift 3
  if ! python3 tb/unit/frontend_script.py "$kind" "$case" "$build/$name.script"; then
    echo "$name: FAIL (no script)"
    failed=1
    return
  fi
  local stream=$case/stream.hex
  "$build/obj/bench" +stream="$stream" +script="$build/$name.script" "$@" > "$build/$name.log" 2>&1
  if grep -q "^UNIT PASS" "$build/$name.log"; then
    echo "$name: PASS $(grep -E '^(results|rate)' "$build/$name.log" | tr '\n' ' ')"
  else
    echo "$name: FAIL"
    grep -m 5 -E "ERROR|FAIL" "$build/$name.log"
    failed=1
  fi
}

for case in workload h264_p dc_after_dense drain short fw_headers; do
  [ -d tests/cases/$case ] || continue
  run "$case" h264 tests/cases/$case
  run "$case-gaps" h264 tests/cases/$case +gap=97
done
for case in mpeg2 mpeg2_chroma; do
  [ -d tests/cases/$case ] || continue
  run "$case" mpeg2 tests/cases/$case
  run "$case-gaps" mpeg2 tests/cases/$case +gap=97
done
run fixed_rate fixed tests/cases/fl_rate
run golomb_rate golomb tests/cases/eg_rate
run table_rate table tests/cases/vlc_rate
run unit_ends ends "$build/ends" +overruns=1
run workload-sleep h264 tests/cases/workload +sleep_at=300 +sleep_cycles=12000

[ $failed = 0 ] && echo "ALL PASS" || echo "SOME FAILED"
exit $failed
