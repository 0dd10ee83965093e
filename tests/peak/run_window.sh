#!/bin/bash
# Phase windows of the peak run
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/verif/window
test_name=${1:-peak}
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$work"

# List the bench with the probe bound into the design
{
  printf '%s\n' "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  grep -v '^\s*\(#\|//\|$\)' rtl/files.f
  printf '%s\n' tb/saluda_tb_pkg.sv tb/saluda_tb.sv tests/peak/phase_probe.sv
} > "$work/files.f"

# Build and run the bench
echo "window: building the bench with the phase probe in $work"
if ! make -s --no-print-directory -f tools/sim.mk bench BENCH_DIR="$work" BENCH_THREADS=4 > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "window: build failed"
  exit 1
fi
echo "window: running +test=$test_name"
make -s --no-print-directory -f tools/sim.mk run BENCH_DIR="$work" RUN_ARGS="+test=$test_name +period_ns=7.348" \
  > "$work/$test_name.log" 2>&1
grep "^PROBE\|^FIGURE" "$work/$test_name.log"

if grep -q "^BENCH PASS" "$work/$test_name.log" && grep -q "^PROBE pursuit" "$work/$test_name.log"; then
  echo "window: bench passed, windows above"
  exit 0
fi
echo "window: no windows, see $work/$test_name.log"
exit 1
