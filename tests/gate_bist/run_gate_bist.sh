#!/bin/bash
# Memory BIST on the final netlist
set -uo pipefail

usage() {
  echo "usage: tests/gate_bist/run_gate_bist.sh [--netlist FILE] [--sources DIR] [--fault] [--work DIR]"
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=build/layout/saluda.v
sources="$root"
fault=0
work=build/verif2/gate_bist
period_ns=7.348
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --sources) sources="$2"; shift 2 ;;
    --fault) fault=1; shift ;;
    --work) work="$2"; shift 2 ;;
    *) usage; exit 2 ;;
  esac
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
log="$work/mbist.log"

verdict() {
  echo "MBIST $1"
  [ "$1" = PASS ]
  exit $?
}

# Check the inputs
for file in "$netlist" "$sources/tb/saluda_tb.sv" "$sources/tb/saluda_tb_pkg.sv"; do
  if [ ! -f "$file" ]; then
    echo "gate_bist: no $file"
    verdict FAIL
  fi
done
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
sources=$(cd "$sources" && pwd)

# Plant the stuck bit in a copy on request
simulated="$netlist"
if [ "$fault" -eq 1 ]; then
  simulated="$work/stuck_bit.v"
  python3 tests/gate_bist/stuck_bit.py "$netlist" "$simulated" || verdict FAIL
fi

# List the kit's models, the netlist and the testbench
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
printf '%s\n' "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$simulated" "$sources/tb/saluda_tb_pkg.sv" "$sources/tb/saluda_tb.sv" > "$work/files.f"

# Run the bench's BIST test from X, without timing
# The bench reads its cases relative to the folder it runs in.
echo "gate_bist: +test=mbist on $simulated ($log)"
make -s --no-print-directory -C "$sources" -f "$root/tools/sim.mk" untimed BENCH_DIR="$work" \
  RUN_ARGS="+test=mbist +period_ns=$period_ns" > "$log" 2>&1
status=$?
grep "memory BIST\|BIST left\|^BENCH" "$log" | sed 's/^/gate_bist: /'
bist_line=$(grep "memory BIST done after" "$log" | tail -n 1)

# Expect the planted fault to show
if [ "$fault" -eq 1 ]; then
  if grep -q "^BENCH FAIL" "$log" && grep -q "mbist_fail high with mbist_done\|mbist_fail 1" "$log"; then
    echo "gate_bist: the stuck bit raised mbist_fail, as it must"
    exit 0
  fi
  echo "gate_bist: the stuck bit was not reported"
  exit 1
fi

if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && [[ "$bist_line" == *"mbist_fail 0"* ]] \
  && ! grep -q "^ERROR\|%Error" "$log"; then
  verdict PASS
fi
[ "$status" -ne 0 ] && grep -v "^\[" "$log" | tail -n 8 && echo "gate_bist: simulator exit status $status"
[ -z "$bist_line" ] && echo "gate_bist: the BIST never finished"
verdict FAIL
