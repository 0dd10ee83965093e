#!/bin/bash
# Scan shift through every chain
set -uo pipefail

usage() {
  echo "usage: tests/scan/run_scan.sh [--netlist FILE] [--chains FILE | --trace] [--break CHAIN] [--work DIR]"
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=build/layout/saluda.v
chain_file=build/layout/scan_chains.txt
break_chain=""
work=build/verif2/scan
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --chains) chain_file="$2"; shift 2 ;;
    --trace) chain_file=""; shift ;;
    --break) break_chain="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    *) usage; exit 2 ;;
  esac
done
mkdir -p "$work"
log="$work/scan.log"

verdict() {
  echo "SCAN $1"
  [ "$1" = PASS ]
  exit $?
}

# Check the inputs
if [ ! -f "$netlist" ]; then
  echo "scan: no netlist at $netlist"
  verdict FAIL
fi
if [ -n "$chain_file" ] && [ ! -f "$chain_file" ]; then
  echo "scan: no chain file at $chain_file"
  verdict FAIL
fi

# Trace the chains and take their lengths
chain_args=(--netlist "$netlist" --header "$work/chains.svh" --write-chain-file "$work/scan_chains.txt")
[ -n "$chain_file" ] && chain_args+=(--chain-file "$chain_file")
simulated="$netlist"
if [ -n "$break_chain" ]; then
  simulated="$work/broken.v"
  chain_args+=(--break-chain "$break_chain" --broken-netlist "$simulated")
fi
if ! python3 tests/scan/chains.py "${chain_args[@]}"; then
  echo "scan: the chains of $netlist could not be taken"
  verdict FAIL
fi

# List the kit's models, the netlist and the testbench
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
printf '%s\n' "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$simulated" tests/scan/scan_tb.sv > "$work/files.f"

# Shift from X, without timing
echo "scan: simulating $simulated ($log)"
make -s --no-print-directory -f tools/sim.mk untimed BENCH_DIR="$work" BENCH_TOP=scan_tb SIM_INCLUDE="$work" \
  > "$log" 2>&1
status=$?
grep "^scan:" "$log"
passed=$(grep -c "^scan: chain [0-9]* pass" "$log")
failed=$(grep "^scan: chain [0-9]* FAIL" "$log" | awk '{print $3}' | tr '\n' ' ')

# Judge a broken copy by its one failing chain
if [ -n "$break_chain" ]; then
  if grep -q "^SCAN FAIL" "$log" && [ "$failed" = "$break_chain " ]; then
    echo "scan: the broken chain $break_chain failed and the other $passed passed, as they must"
    exit 0
  fi
  echo "scan: the broken copy did not fail on chain $break_chain alone (failed: ${failed:-none})"
  exit 1
fi

if [ "$status" -eq 0 ] && grep -q "^SCAN PASS" "$log"; then
  echo "scan: $passed chains pass"
  verdict PASS
fi
[ "$status" -ne 0 ] && grep -v "^scan:" "$log" | tail -n 8 && echo "scan: simulator exit status $status"
grep -q "^SCAN" "$log" || echo "scan: no verdict in $log"
verdict FAIL
