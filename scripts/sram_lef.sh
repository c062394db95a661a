#!/bin/sh
set -eu
source_lef=$1
target_lef=$2

# The SRAM abstracts give no antenna values, so a long net into a macro input can break the antenna
# rule in the GDS while the router's own check passes. The run-time copy gives every input pin a gate
# area, so that the router repairs those nets too.
if ! grep -q "DIRECTION INPUT ;" "$source_lef"; then
    echo "sram_lef.sh: no input pins in $source_lef" >&2
    exit 1
fi
if grep -q "ANTENNAGATEAREA" "$source_lef"; then
    echo "sram_lef.sh: $source_lef already has antenna values" >&2
    exit 1
fi

mkdir -p "$(dirname "$target_lef")"
sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' "$source_lef" > "$target_lef.part"
mv "$target_lef.part" "$target_lef"
