#!/usr/bin/env bash
# Testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

RUNS_ALL="nominal peak mbist reset_core reset_apb reset_both apb overrun search_track fullscale list_info reset_core_edge apb_reset_table track_enable"
BUILD=${BENCH_DIR:-build/bench}
PERIOD_NS=${PERIOD_NS:-7.348}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# four-state simulation on request, then the runs to do
FOUR_STATE=0
if [ "${1:-}" = "--four-state" ]; then
  FOUR_STATE=1
  shift
fi
RUNS=${*:-$RUNS_ALL}

# sources
if [ -f design.json ]; then
  DESIGN=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  DESIGN=$(grep -v '^\s*\(#\|//\|$\)' rtl/files.f)
fi
MODELS="$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM_MODELS/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $SRAM_MODELS/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        tb/sg13g2_slgcp_1.v"
BENCH="tb/saluda_tb_pkg.sv tb/saluda_tb.sv tb/sram_watch.sv"
mkdir -p $BUILD
printf '%s\n' $MODELS $DESIGN $BENCH > $BUILD/files.f

# build the two-state model
if [ $FOUR_STATE -eq 0 ]; then
  echo "building the bench in $BUILD"
  make -s -f tools/sim.mk bench BENCH_DIR=$BUILD > $BUILD/build.log 2>&1 \
    || { tail -n 30 $BUILD/build.log; echo "bench build failed, see $BUILD/build.log"; exit 1; }
  TARGET=run
else
  TARGET=four-state
fi

# run each and judge its last lines
failed=0
passed=0
start=$(date +%s.%N)
for run in $RUNS; do
  log=$BUILD/$run.log
  [ $FOUR_STATE -eq 1 ] && log=$BUILD/$run.four-state.log
  echo "run $run"
  begin=$(date +%s.%N)
  make -s -f tools/sim.mk $TARGET BENCH_DIR=$BUILD RUN_ARGS="+test=$run +sram_watch +period_ns=$PERIOD_NS" > $log 2>&1 || true
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $begin }")
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' $log | tail -n 1 || true)
  figure=$(grep '^FIGURE' $log | tr '\n' ' ' || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR\|%Error' $log; then
    passed=$((passed + 1))
    printf '%-16s pass  %6.1f s  %s\n' $run $seconds "$figure"
  else
    failed=$((failed + 1))
    printf '%-16s FAIL  %6.1f s  see %s\n' $run $seconds $log
    grep -m 5 '^ERROR\|%Error' $log | sed 's/^/    /' || true
  fi
done
printf 'total %.1f s\n' $(awk "BEGIN { print $(date +%s.%N) - $start }")
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
