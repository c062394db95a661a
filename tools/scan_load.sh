#!/bin/bash
# usage: tools/scan_load.sh [netlist] [build folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=${TOP:-tracking_engine}
heads=${HEADS:-6}
netlist=$(realpath "${1:-$root/build/$top/finish/$top.v}")
build=${2:-$root/build/scan_load}
threads=${THREADS:-4}
time_limit=${SCAN_LOAD_TIME_LIMIT:-1800}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources=$(realpath "${SOURCE_ROOT:-$root}")
models=("$sources"/tb/models/*.sv)

if [ ! -f "$netlist" ]; then
  echo "scan load FAILED: no netlist $netlist"
  exit 1
fi
mkdir -p "$build"
build=$(realpath "$build")
rm -f "$build/scan_chains.svh" "$build/scan_chains.txt" "$build/macros.svh" "$build/trace.log" "$build/simulation.log"

# chains as traced in the netlist
python3 "$root/scripts/scan_chains.py" "$netlist" --top "$top" --models "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
  --table "$build/scan_chains.svh" --order "$build/scan_chains.txt" > "$build/trace.log" 2>&1
trace=$?
cat "$build/trace.log"
if [ "$trace" -ne 0 ] || [ ! -f "$build/scan_chains.svh" ]; then
  echo "scan load FAILED: chains not traced"
  exit 1
fi

# every SRAM instance of the netlist, with its word count from the macro name
macro_cells=$(for model in "${models[@]}"; do basename "$model" .sv; done | paste -sd'|')
grep -oE "^\s*($macro_cells)\s+\S+" "$netlist" | awk '{print $1, $2}' > "$build/macros.txt"
macros=$(wc -l < "$build/macros.txt")
echo "SRAM macros in the netlist: $macros"
{
  echo "localparam int HEADS = $heads;"
  echo "localparam int MACROS = $macros;"
  if [ "$macros" -gt 0 ]; then
    echo "localparam string MACRO_NAME [MACROS] = '{$(awk '{sub(/^\\/, "", $2); printf "%s\"%s\"", (NR > 1 ? ", " : ""), $2}' "$build/macros.txt")};"
    echo "localparam int MACRO_WORDS [MACROS] = '{$(awk '{match($1, /_32x[0-9]+_/); printf "%s%d", (NR > 1 ? ", " : ""), substr($1, RSTART + 4, RLENGTH - 5)}' "$build/macros.txt")};"
  fi
  echo
  echo "function automatic logic [31:0] macro_word(int macro, int address);"
  echo "  case (macro)"
  awk '{printf "    %d: return dut.%s .memory[address];\n", NR - 1, $2}' "$build/macros.txt"
  echo "    default: return 'x;"
  echo "  endcase"
  echo "endfunction"
  echo
  echo "function automatic void set_macro_word(int macro, int address, logic [31:0] value);"
  echo "  case (macro)"
  awk '{printf "    %d: dut.%s .memory[address] = value;\n", NR - 1, $2}' "$build/macros.txt"
  echo "    default: ;"
  echo "  endcase"
  echo "endfunction"
} > "$build/macros.svh"
if [ "$macros" -eq 0 ]; then
  echo "scan load FAILED: no SRAM macro in $netlist"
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
  echo "$sources/tests/scan_load/scan_load_tb.sv"
} > "$build/files.f"

cd "$build"
start=$SECONDS
timeout "$time_limit" poppy sim -f files.f --top scan_load_tb --threads "$threads" --build-threads "$threads" \
  > simulation.log 2>&1
simulation=$?
grep -i "^scan load\|^macro \|error\|fatal" simulation.log | head -60
if ! grep -q "^scan load \(passed\|FAILED\)" simulation.log; then
  tail -n 20 simulation.log
fi
echo "simulation exit $simulation after $((SECONDS - start)) s"
if [ "$simulation" -eq 124 ]; then
  echo "scan load FAILED: simulation stopped after $time_limit s"
fi

if [ "$simulation" -ne 0 ] || ! grep -q "^scan load passed" simulation.log; then
  echo "scan load FAILED"
  exit 1
fi
echo "scan load passed"
