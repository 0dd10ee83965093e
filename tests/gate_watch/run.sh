#!/usr/bin/env bash
# Clock gate watch runs

set -euo pipefail

# take an optional patch, then the runs
PATCH=""
if [ "${1:-}" = "--patch" ]; then
  PATCH=$(readlink -f "$2")
  shift 2
fi
RUNS=${*:-nominal peak mbist}

cd "$(dirname "$0")/../.."
BUILD=${GATE_WATCH_DIR:-build/gate_watch}
PERIOD_NS=${PERIOD_NS:-7.348}
THREADS=${GATE_WATCH_THREADS:-3}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# plant the patch in a copy of the sources
if [ -n "$PATCH" ]; then
  COPY=$BUILD/copy
  rm -rf "$COPY"
  mkdir -p "$COPY"
  cp -r design.json rtl tb tools tests "$COPY"/
  echo "applying $(basename "$PATCH") to a copy in $COPY"
  (cd "$COPY" && patch -p1 --batch --quiet -i "$PATCH")
  BUILD=$(readlink -f "$BUILD")
  cd "$COPY"
fi

# list the models, the design and the bench with the watch
mkdir -p "$BUILD"
DESIGN=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS="$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM_MODELS/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $SRAM_MODELS/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        tb/sg13g2_slgcp_1.v"
printf '%s\n' $MODELS $DESIGN tb/saluda_tb_pkg.sv tb/saluda_tb.sv tb/gate_watch.sv > "$BUILD/files.f"

# build the bench
echo "building the gate watch bench in $BUILD"
make -s -f tools/sim.mk bench BENCH_DIR="$BUILD" BENCH_THREADS="$THREADS" > "$BUILD/build.log" 2>&1 \
  || { tail -n 30 "$BUILD/build.log"; echo "bench build failed, see $BUILD/build.log"; exit 1; }

# run each and judge its last line
passed=0
failed=0
for run in $RUNS; do
  log=$BUILD/$run.log
  echo "run $run"
  make -s -f tools/sim.mk run BENCH_DIR="$BUILD" RUN_ARGS="+test=$run +gate_watch +period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR\|%Error' "$log"; then
    passed=$((passed + 1))
    echo "$run pass: $(grep -m 1 'gate watch on' "$log" | sed 's/^\[[^]]*\] //')"
  else
    failed=$((failed + 1))
    echo "$run BENCH FAIL, see $log"
    grep -m 5 'gate watch:\|%Error' "$log" | sed 's/^/    /' || true
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
