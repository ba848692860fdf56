#!/bin/bash
# usage: tb/run.sh [--simulator] [--faults] [--no-build] [--extra] [TEST ...]
set -u
cd "$(dirname "$0")/.."

tests_default="workload rates coef_rate mpeg2 h264_p resets sleep backpressure fw_reload axil isa damaged"
mode=verilator
faults=0
rebuild=1
top=vld_wide_tb
while [ $# -gt 0 ]; do
  case $1 in
    --simulator) mode=simulator ;;  # four-state simulator of tools/
    --faults) faults=1 ;;           # each run on a case with one bit changed must fail
    --no-build) rebuild=0 ;;        # the bench built last time
    --extra) top=vld_wide_extra_tb  # the extra bench, which adds the cases of the mends to six runs
             tests_default="mpeg2 h264_p backpressure fw_reload axil isa" ;;
    *) break ;;
  esac
  shift
done
tests="${*:-$tests_default}"
# BENCH_BUILD puts the build elsewhere, so that several benches can be built side by side.
build=${BENCH_BUILD:-build/tb}/$mode
[ $top = vld_wide_tb ] || build=$build/$top
mkdir -p "$build"

# FILE LIST
# BENCH_CASES names another cases folder, which the bench then reads unless +cases= is given.
python3 - "$build/files.f" "$top" <<'EOF' || exit 1
import json, os, sys
design = json.load(open("design.json"))
bench = design["bench"]
lines = [f"-I{path}" for path in design.get("inc") or []] + [f"-I{path}" for path in bench.get("inc") or []]
if os.environ.get("BENCH_CASES"):
    lines.append('+define+VLD_CASES=\\"%s/\\"' % os.environ["BENCH_CASES"].rstrip("/"))
files = [path for path in bench["files"] if path not in design["files"]]
if sys.argv[2] != bench["top"]:
    files = [f"tb/{sys.argv[2]}.sv" if path == f"tb/{bench['top']}.sv" else path for path in files]
lines += design["files"] + files
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF

# BUILD
start=$(date +%s.%N)
if [ $mode = verilator ] && [ $rebuild = 1 ]; then
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      --top-module $top --Mdir "$build/obj" -o bench -f "$build/files.f" > "$build/build.log" 2>&1; then
    grep -m 5 "%Error" "$build/build.log"
    echo "BUILD FAIL (see $build/build.log)"
    exit 1
  fi
  printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"
fi

# BENCH_SEED and BENCH_PLUSARGS change the simulator's seed and add plusargs to every run, for example
# +verilator+rand+reset+2 for a random initial state.
run_one() {
  if [ $mode = verilator ]; then
    "$build/obj/bench" +verilator+seed+${BENCH_SEED:-1} ${BENCH_PLUSARGS:-} "$@" +period_ns=1
  else
    tools/bench_sim.sh "$build/files.f" $top "$@" +period_ns=1
  fi
}

# FAULTS
# One coefficient of the workload, one record bit of the short case, one stream bit of the short case and one
# record bit of the partition case, and a stall in the damaged run.
if [ $faults = 1 ]; then
  bad=$build/faults
  status=0
  for fault in "workload coef.hex 200 workload" "short rec.hex 3 resets" "short stream.hex 5 sleep" \
      "p_partitions rec.hex 30 h264_p"; do
    set -- $fault
    rm -rf $bad && mkdir -p $bad && cp -r tests/cases/. $bad/
    python3 -c '
import sys
path, line = sys.argv[1], int(sys.argv[2])
rows = open(path).read().split("\n")
rows[line - 1] = rows[line - 1][:-1] + "%x" % (int(rows[line - 1][-1], 16) ^ 1)
open(path, "w").write("\n".join(rows))
' $bad/$1/$2 $3
    run_one +test=$4 +cases=$bad/ > $bad.log 2>&1
    if grep -q "BENCH FAIL" $bad.log; then
      echo "fault in $1/$2 line $3 caught by $4: $(grep -m 1 "BENCH FAIL" $bad.log | cut -c 1-200)"
    else
      echo "fault in $1/$2 line $3 NOT caught by $4"
      status=1
    fi
  done
  # a damaged case that expects one record more than the block sends: the damaged run must see the stall
  run_one +test=damaged +cases=tests/cases/bad_damaged_stall/ > $bad.log 2>&1
  if grep -q "BENCH FAIL.*no transfer on any stream port" $bad.log; then
    echo "stall caught by damaged: $(grep -m 1 "BENCH FAIL" $bad.log | cut -c 1-200)"
  else
    echo "stall NOT caught by damaged"
    status=1
  fi
  exit $status
fi

# RUNS
failures=0
total=0
for test in $tests; do
  log=$build/run.$test.log
  one=$(date +%s.%N)
  run_one +test=$test > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $one" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v "^- \|^\s*$" "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf "%-13s %s %6.1f s  %s\n" "$test" "$verdict" "$seconds" \
    "$(grep -m 1 "BENCH FAIL\|%Error" "$log" | cut -c 1-300)"
  grep "^FIGURE" "$log" | sed 's/^/              /'
done
count=$(echo $tests | wc -w)
printf "runs %.1f s\n" "$total"
printf "%d passed, %d failed\n" $((count - failures)) $failures
[ $failures -eq 0 ]
