#!/bin/bash
# usage: tools/reset_xcheck.sh [seed] [rtl folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
sources=$(realpath "${SOURCE_ROOT:-$root}")
rtl=${2:-$sources/rtl}
build=${RESET_CHECK_DIR:-$root/build/reset_xcheck}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "--timescale 1ns/1ps"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  echo "$sources/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
  echo "$sources/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
  python3 -c "import json, sys; print('\n'.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open(sys.argv[2]))['files']))" "$rtl" "$sources/design.json"
  echo "$sources/tb/reset_xcheck_tb.sv"
} > "$build/files.f"

cd "$build"
poppy sim -f files.f --top reset_xcheck_tb --seed "$seed"
