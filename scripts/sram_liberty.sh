#!/bin/sh
set -eu
source_lib=$1
target_lib=$2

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
