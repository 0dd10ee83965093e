#!/bin/bash
# Four-state reset check
set -uo pipefail

usage() {
  echo "usage: tests/xprop/run_xprop.sh [--rtl | --netlist FILE] [--skip-reset] [--work DIR]"
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist="build/synth/saluda.v"
named=0
use_rtl=0
plusargs=""
work="build/verif/xprop"
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) use_rtl=1; shift ;;
    --netlist) netlist="$2"; named=1; shift 2 ;;
    --skip-reset) plusargs="+skip_reset"; shift ;;
    --work) work="$2"; shift 2 ;;
    *) usage; exit 2 ;;
  esac
done

mkdir -p "$work"
log="$work/xprop.log"

# Take the synthesized netlist once it exists, else the RTL
if [ "$named" -eq 1 ] && [ ! -f "$netlist" ]; then
  echo "xprop: no netlist at $netlist"
  echo "XPROP FAIL"
  exit 1
fi
if [ "$use_rtl" -eq 0 ] && [ -f "$netlist" ]; then
  sources="$netlist"
  echo "xprop: netlist $netlist"
else
  [ "$use_rtl" -eq 0 ] && echo "xprop: no netlist at $netlist"
  sources=$(grep -v '^\s*\(#\|//\|$\)' rtl/files.f)
  echo "xprop: RTL from rtl/files.f"
fi

# List the kit's cell and SRAM models, the design and the testbench
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
printf '%s\n' "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  $sources tests/xprop/xprop_tb.sv > "$work/files.f"

# Run from X, without timing
echo "xprop: simulating ($log)"
make -s --no-print-directory -f "${SIM_MAKEFILE:-tools/sim.mk}" four-state BENCH_DIR="$work" BENCH_TOP=xprop_tb \
  SIM_THREADS=1 RUN_ARGS="$plusargs" > "$log" 2>&1
status=$?
grep "^xprop:" "$log"

if [ "$status" -eq 0 ] && grep -q "^XPROP PASS" "$log"; then
  echo "XPROP PASS"
  exit 0
fi
if [ "$status" -ne 0 ]; then
  grep -v "^xprop:" "$log" | tail -n 8
  echo "xprop: simulator exit status $status"
fi
grep -q "^XPROP" "$log" || echo "xprop: no verdict in $log"
echo "XPROP FAIL"
exit 1
