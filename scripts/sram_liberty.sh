#!/bin/sh
set -eu
source_lib=$1
target_lib=$2
cell_lib_dir=$3
slow_corner=$4
fast_corner=$5

# the address and mask pins carry a 0.04 ns slew limit that no cell of the library meets and that stops
# timing repair, so the run-time copy leaves it out and sign-off holds these pins to the constraints instead
limit='max_transition *: *0\.04 *;'
if ! grep -q "$limit" "$source_lib"; then
    echo "sram_liberty.sh: no 0.04 ns limit in $source_lib" >&2
    exit 1
fi

mkdir -p "$(dirname "$target_lib")"
sed "/$limit/d" "$source_lib" > "$target_lib.part"
mv "$target_lib.part" "$target_lib"

# The kit has no corner views of the macros, so copies for the slow and fast corners are scaled from
# the typical one by the standard cells' own corner ratios. Timing through the macros stays an estimate.
python3 "$(dirname "$0")/sram_corners.py" "$target_lib" "$cell_lib_dir" --slow "$slow_corner" --fast "$fast_corner"
