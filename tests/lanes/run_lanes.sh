#!/bin/bash
# Lane-count check
set -uo pipefail

usage() {
  echo "usage: tests/lanes/run_lanes.sh [--lanes \"24 40\"] [--cases \"short fullscale\"] [--corrupt-word N]"
}

root=$(cd "$(dirname "$0")/../.." && pwd)
lane_counts="24 40"
cases="short fullscale"
corrupt=""
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lane_counts="$2"; shift 2 ;;
    --cases) cases="$2"; shift 2 ;;
    --corrupt-word) corrupt="$2"; shift 2 ;;
    *) usage; exit 2 ;;
  esac
done

work="$root/build/verif/lanes"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
failures=0

fail() {
  echo "lanes: FAIL $*"
  failures=$((failures + 1))
}

mkdir -p "$work"

# Pick the expected words, with one word flipped when asked
expected_file() {
  local name=$1
  local source="$root/tests/cases/${name}_exp.hex"
  if [ -z "$corrupt" ]; then
    echo "$source"
    return
  fi
  local target="$work/${name}_exp_corrupt.hex"
  python3 - "$source" "$target" "$corrupt" <<'EOF'
import sys
source, target, index = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = open(source).read().split("\n")
data = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("//")]
line = data[1 + index]
lines[line] = "%016X" % (int(lines[line], 16) ^ 1)
open(target, "w").write("\n".join(lines))
EOF
  echo "$target"
}

# Read the cadence a case was made for from its summary
case_cadence() {
  sed -n 's/^Cadence \([0-9]*\) cycles per sample.*/\1/p' "$root/tests/cases/$1.txt"
}

for lanes in $lane_counts; do
  build="$work/lanes_$lanes"
  rm -rf "$build"
  mkdir -p "$build/rtl"

  # Copy the RTL and set the lane count in the copy
  sources=()
  while read -r source; do
    case "$source" in ""|"#"*|"//"*) continue ;; esac
    cp "$root/$source" "$build/rtl/"
    sources+=("$build/rtl/$(basename "$source")")
  done < "$root/rtl/files.f"
  sed -i "s/parameter int LANES = [0-9]*/parameter int LANES = $lanes/" "$build/rtl/saluda.sv"
  if ! grep -q "parameter int LANES = $lanes\b" "$build/rtl/saluda.sv"; then
    fail "LANES=$lanes: the default in saluda.sv was not found"
    continue
  fi

  # Build the two-state bench of the copy around the peak harness
  printf '%s\n' "${models[@]}" "${sources[@]}" "$root/tests/peak/peak_harness.sv" > "$build/files.f"
  echo "lanes: building LANES=$lanes"
  if ! make -s --no-print-directory -C "$root" -f tools/sim.mk bench BENCH_DIR="$build" BENCH_TOP=peak_harness \
      BENCH_THREADS=4 > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    fail "LANES=$lanes: build failed, see $build/build.log"
    continue
  fi

  for name in $cases; do
    cadence=$(case_cadence "$name")
    expected=$(expected_file "$name")
    log="$build/$name.log"

    # Run the case to its end. The peak harness runs any case and checks every tap-link word.
    echo "lanes: LANES=$lanes case $name at $cadence cycles per sample"
    timeout 600 taskset -c "${LANES_CORE:-8}" make -s --no-print-directory -C "$root" -f tools/sim.mk run \
      BENCH_DIR="$build" BENCH_TOP=peak_harness RUN_ARGS="+cfg=$root/tests/cases/${name}_cfg.hex \
      +smp=$root/tests/cases/${name}_smp.hex +exp=$expected +cadence=$cadence +measure=-1 +stop_after=0" \
      > "$log" 2>&1
    grep "^harness: word\|^harness: .* expected words received" "$log" | head -n 5
    if grep -q "^HARNESS PASS" "$log"; then
      echo "lanes: LANES=$lanes $name $(grep '^HARNESS PASS' "$log")"
    else
      fail "LANES=$lanes $name: $(grep '^HARNESS' "$log" || echo "no verdict, see $log")"
    fi
  done
done

if [ "$failures" -eq 0 ]; then
  echo "LANES CHECK PASS"
  exit 0
fi
echo "lanes: $failures failures"
echo "LANES CHECK FAIL"
exit 1
