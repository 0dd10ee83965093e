#!/usr/bin/env bash
# Clock gate watch runs

set -euo pipefail

usage() {
  echo "usage: tests/gate_watch/run.sh [--patch FILE | --netlist FILE [--fault]] [--work DIR] [RUN ...]"
  exit 2
}

# take the options, then the runs
PATCH=""
NETLIST=""
FAULT=0
WORK=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) [ $# -ge 2 ] || usage; PATCH=$(readlink -f "$2"); shift 2 ;;
    --netlist) [ $# -ge 2 ] || usage; NETLIST=$(realpath -m "$2"); shift 2 ;;
    --work) [ $# -ge 2 ] || usage; WORK=$(realpath -m "$2"); shift 2 ;;
    --fault) FAULT=1; shift ;;
    -*) usage ;;
    *) break ;;
  esac
done
if [ -n "$PATCH" ] && [ -n "$NETLIST" ]; then usage; fi
if [ $FAULT -eq 1 ] && [ -z "$NETLIST" ]; then usage; fi

cd "$(dirname "$0")/../.."
PERIOD_NS=${PERIOD_NS:-7.348}
THREADS=${GATE_WATCH_THREADS:-3}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM_MODELS=$KIT/sg13g2_sram/verilog
MODELS="$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM_MODELS/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $SRAM_MODELS/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

if [ -n "$NETLIST" ]; then
  BUILD=${WORK:-${GATE_WATCH_DIR:-build/gate_watch}/netlist}
  if [ $FAULT -eq 1 ]; then
    RUNS=${*:-nominal}
  else
    RUNS=${*:-nominal mbist}
  fi
else
  BUILD=${WORK:-${GATE_WATCH_DIR:-build/gate_watch}}
  RUNS=${*:-nominal peak mbist}
fi
mkdir -p "$BUILD"
BUILD=$(readlink -f "$BUILD")

# plant the patch in a copy of the sources
if [ -n "$PATCH" ]; then
  COPY=$BUILD/copy
  rm -rf "$COPY"
  mkdir -p "$COPY"
  cp -r design.json rtl tb tools tests "$COPY"/
  echo "applying $(basename "$PATCH") to a copy in $COPY"
  (cd "$COPY" && patch -p1 --batch --quiet -i "$PATCH")
  cd "$COPY"
fi

if [ -n "$NETLIST" ]; then
  if [ ! -f "$NETLIST" ]; then
    echo "no netlist $NETLIST"
    echo "0 passed, 1 failed"
    exit 1
  fi

  # tie a gate copy's enable high in a copy of the netlist
  SIMULATED=$NETLIST
  if [ $FAULT -eq 1 ]; then
    SIMULATED=$BUILD/tied_gate.v
    python3 tests/gate_watch/tie_gate.py "$NETLIST" "$SIMULATED" > "$BUILD/tie_gate.log" \
      || { cat "$BUILD/tie_gate.log"; echo "0 passed, 1 failed"; exit 1; }
    grep -v '^label ' "$BUILD/tie_gate.log"
    LABEL=$(sed -n 's/^label //p' "$BUILD/tie_gate.log")
  fi

  # list the kit's cell and SRAM models, the netlist and the bench with the watch
  printf '%s\n' $MODELS "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$SIMULATED" tb/saluda_tb_pkg.sv tb/saluda_tb.sv tb/gate_watch.sv > "$BUILD/files.f"
  echo "watching the clock gates of $NETLIST in $BUILD"
else
  # list the models, the design and the bench with the watch
  DESIGN=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  printf '%s\n' $MODELS tb/sg13g2_slgcp_1.v $DESIGN tb/saluda_tb_pkg.sv tb/saluda_tb.sv tb/gate_watch.sv > "$BUILD/files.f"

  # build the bench
  echo "building the gate watch bench in $BUILD"
  make -s -f tools/sim.mk bench BENCH_DIR="$BUILD" BENCH_THREADS="$THREADS" > "$BUILD/build.log" 2>&1 \
    || { tail -n 30 "$BUILD/build.log"; echo "bench build failed, see $BUILD/build.log"; exit 1; }
fi

# run each and judge its last lines
passed=0
failed=0
for run in $RUNS; do
  log=$BUILD/$run.log
  echo "run $run"
  start=$SECONDS
  status=0
  if [ -n "$NETLIST" ]; then
    # The netlist runs from X and without delays, so it compiles with each run.
    make -s --no-print-directory -f tools/sim.mk untimed BENCH_DIR="$BUILD" SIM_THREADS="$THREADS" \
      RUN_ARGS="+test=$run +gate_watch +period_ns=$PERIOD_NS" > "$log" 2>&1 || status=$?
  else
    make -s -f tools/sim.mk run BENCH_DIR="$BUILD" RUN_ARGS="+test=$run +gate_watch +period_ns=$PERIOD_NS" > "$log" 2>&1 \
      || status=$?
  fi
  took=$((SECONDS - start))
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1 || true)

  # A planted fault must fail the run and name its gate.
  if [ $FAULT -eq 1 ]; then
    if [ "$verdict" = "BENCH FAIL" ] && grep -qF "gate watch: $LABEL pulsed" "$log"; then
      passed=$((passed + 1))
      echo "$run failed as it must, in $took s:"
      grep -m 3 -F "gate watch: $LABEL" "$log" | sed 's/^/    /'
    else
      failed=$((failed + 1))
      echo "$run did not name $LABEL (${verdict:-no verdict}), see $log"
    fi
    continue
  fi

  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR\|%Error' "$log" \
    && grep -q 'gate watch on' "$log" && grep -q 'gate watch done' "$log"; then
    passed=$((passed + 1))
    echo "$run pass in $took s: $(grep -m 1 'gate watch on' "$log" | sed 's/^\[[^]]*\] //')"
    grep -m 1 'gate watch done' "$log" | sed 's/^\[[^]]*\] /    /'
  else
    failed=$((failed + 1))
    echo "$run ${verdict:-gave no verdict} in $took s, see $log"
    grep -m 5 'gate watch:\|%Error' "$log" | sed 's/^/    /' || true
    grep -q 'gate watch on' "$log" || echo "    the watch never started"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
