#!/bin/bash
# Nominal and peak workload power
set -uo pipefail

usage() {
  echo "usage: power/run_power.sh [--netlist FILE] [--def FILE] [--sources DIR] [--frame N] [--work DIR] [--keep-dumps]" \
    "[--breakdown] [--threads N]"
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=build/layout/saluda.v
def=build/layout/10_final.def
sources="$root"
frame=2
work=build/verif2/power
keep_dumps=0
breakdown=0
period_ns=7.348
threads=4
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --def) def="$2"; shift 2 ;;
    --sources) sources="$2"; shift 2 ;;
    --frame) frame="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --keep-dumps) keep_dumps=1; shift ;;
    --breakdown) breakdown=1; shift ;;
    --threads) threads="$2"; shift 2 ;;
    *) usage; exit 2 ;;
  esac
done

fail() {
  echo "power: $1"
  echo "POWER FAIL"
  exit 1
}

absolute() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

# Check the inputs
for file in "$netlist" "$def" "$sources/tb/saluda_tb.sv" "$sources/constraints/func.sdc"; do
  [ -f "$file" ] || fail "no $file"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
netlist=$(absolute "$netlist")
def=$(absolute "$def")
sources=$(cd "$sources" && pwd)
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
sram_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
cell_models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
bench=("$sources/tb/saluda_tb_pkg.sv" "$sources/tb/saluda_tb.sv")

# Run the bench in the source tree, which its cases are relative to
simulate() {
  make -s --no-print-directory -C "$sources" -f "$root/tools/sim.mk" untimed BENCH_DIR="$1" RUN_ARGS="$2" \
    SIM_THREADS=$threads > "$3" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$3"; then
    grep "^ERROR\|%Error\|error:" "$3" | head -n 5
    fail "the run in $3 did not pass (exit status $status)"
  fi
}

# Time of a phase edge, in ns and in the dump's picoseconds
window() {
  grep "^WINDOW frame $2 $3 $4 " "$work/$1/run.log" | head -n 1 | awk '{print $NF}'
}
picoseconds() {
  awk -v ns="$1" 'BEGIN { printf "%.0f", ns * 1000 }'
}

: > "$work/windows.txt"
for workload in nominal peak; do
  mkdir -p "$work/$workload"

  # Dump the netlist's activity over one whole frame
  printf '%s\n' "${sram_models[@]}" "${cell_models[@]}" "$netlist" "${bench[@]}" \
    "$root/power/window_dump.sv" > "$work/$workload/files.f"
  dump="$work/$workload/frame.vcd"
  echo "power: $workload, activity of frame $frame into $dump"
  simulate "$work/$workload" "+test=$workload +period_ns=$period_ns +dump_file=$dump +dump_frame=$frame" \
    "$work/$workload/run.log"
  grep "\] frame $frame:" "$work/$workload/run.log" | sed "s/^/power: $workload /"

  # Take the phase windows of that frame
  corr_start=$(window $workload "$frame" correlation start)
  corr_end=$(window $workload "$frame" correlation end)
  purs_start=$(window $workload "$frame" pursuit start)
  purs_end=$(window $workload "$frame" pursuit end)
  next_start=$(window $workload $((frame + 1)) correlation start)
  for time in "$corr_start" "$corr_end" "$purs_start" "$purs_end" "$next_start"; do
    [ -n "$time" ] || fail "$workload has no complete frame $frame and no start of frame $((frame + 1))"
  done
  echo "power: $workload frame $frame, correlation $corr_start to $corr_end ns, pursuit $purs_start to $purs_end ns," \
    "next frame at $next_start ns"
  {
    echo "${workload}_correlation $dump $(picoseconds "$corr_start") $(picoseconds "$corr_end")"
    echo "${workload}_pursuit $dump $(picoseconds "$purs_start") $(picoseconds "$purs_end")"
    echo "${workload}_frame $dump $(picoseconds "$corr_start") $(picoseconds "$next_start")"
  } >> "$work/windows.txt"

  # Add the idle span, from the end of the pursuit to the next correlation
  if [ "$breakdown" -eq 1 ]; then
    echo "${workload}_idle $dump $(picoseconds "$purs_end") $(picoseconds "$next_start")" >> "$work/windows.txt"
  fi
done

# Report the power of every window in the timer
layout_tool=$(make -s --no-print-directory -f tools/tools.mk --eval 'show-layout-tool: ; @echo $(PNR)' show-layout-tool)
mkdir -p "$work/reports"
echo "power: power of $(wc -l < "$work/windows.txt") windows on $def"
if ! POWER_DEF="$def" POWER_SDC="$sources/constraints/func.sdc" POWER_SPEF="$work/typ.spef" \
  POWER_WINDOWS="$work/windows.txt" POWER_OUT="$work/reports" POWER_INSTANCES=$breakdown THREADS=$threads \
  $layout_tool power/workload_power.tcl > "$work/power.log" 2>&1; then
  tail -n 15 "$work/power.log"
  fail "the power analysis failed, see $work/power.log"
fi
grep "^power:" "$work/power.log"

# Drop the dumps, about a gigabyte each
[ "$keep_dumps" -eq 1 ] || rm -f "$work"/*/frame.vcd

# Tabulate
python3 power/power_table.py --windows "$work/windows.txt" --reports "$work/reports" --period-ns $period_ns \
  --json "$work/power.json" --table "$work/power.rst" || fail "the table could not be made"
echo "POWER PASS"
