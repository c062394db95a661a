#!/bin/bash
# usage: tools/scan_shift.sh [netlist] [build folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=${TOP:-tracking_engine}
netlist=$(realpath "${1:-$root/build/$top/finish/$top.v}")
build=${2:-$root/build/scan_shift}
threads=${THREADS:-4}
time_limit=${SCAN_SHIFT_TIME_LIMIT:-1800}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources=$(realpath "${SOURCE_ROOT:-$root}")
models=("$sources"/tb/models/*.sv)

if [ ! -f "$netlist" ]; then
  echo "scan shift FAILED: no netlist $netlist"
  exit 1
fi
mkdir -p "$build"
build=$(realpath "$build")
rm -f "$build/scan_chains.svh" "$build/scan_chains.txt" "$build/trace.log" "$build/simulation.log"

# chains as traced in the netlist
python3 "$root/scripts/scan_chains.py" "$netlist" --top "$top" --models "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
  --table "$build/scan_chains.svh" --order "$build/scan_chains.txt" > "$build/trace.log" 2>&1
trace=$?
cat "$build/trace.log"
if [ ! -f "$build/scan_chains.svh" ]; then
  echo "scan shift FAILED: no chain table"
  exit 1
fi

{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "--timescale 1ns/1ps"
  echo "+incdir+$build"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  printf '%s\n' "${models[@]}"
  echo "$netlist"
  echo "$sources/tb/scan_shift_tb.sv"
} > "$build/files.f"

cd "$build"
start=$SECONDS
timeout "$time_limit" poppy sim -f files.f --top scan_shift_tb --threads "$threads" --build-threads "$threads" \
  > simulation.log 2>&1
simulation=$?
grep -i "scan chain\|scan shift\|error\|fatal" simulation.log | head -60
if ! grep -q "^scan shift " simulation.log; then
  tail -n 20 simulation.log
fi
echo "simulation exit $simulation after $((SECONDS - start)) s"
if [ "$simulation" -eq 124 ]; then
  echo "scan shift FAILED: simulation stopped after $time_limit s"
fi

if [ "$trace" -ne 0 ] || [ "$simulation" -ne 0 ] || ! grep -q "^scan shift passed" simulation.log; then
  echo "scan shift FAILED"
  exit 1
fi
echo "scan shift passed"
