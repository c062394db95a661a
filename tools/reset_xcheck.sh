#!/bin/bash
# usage: tools/reset_xcheck.sh [seed] [rtl folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
rtl=${2:-$root/rtl}
build=$root/build/reset_xcheck
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "--timescale 1ns/1ps"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  echo "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
  echo "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
  python3 -c "import json, sys; print('\n'.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open(sys.argv[2]))['files']))" "$rtl" "$root/design.json"
  echo "$root/tb/reset_xcheck_tb.sv"
} > "$build/files.f"

cd "$build"
poppy sim -f files.f --top reset_xcheck_tb --seed "$seed"
