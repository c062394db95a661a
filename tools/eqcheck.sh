#!/bin/sh
set -eu
work=$1
netlist=$2
stages=$3
scan=${4:-func}

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")/job
rm -rf "$work"
mkdir -p "$work/inputs"

remove=""
if [ "$scan" = scan ]; then
    remove="--remove-port scan_out"
fi
libs=""
for lib in $CELL_LIB $MACRO_LIBS; do
    libs="$libs --lib $lib"
done
$GATESYN ref --top "$TOP" $libs -G "HEADS=$HEADS" $remove -o "$work/inputs/reference.v" \
    --findings "$work/inputs/findings.txt" $RTL_FILES > "$work/reference.log" 2>&1

if [ "$scan" = scan ]; then
    python3 scripts/remove_output.py "$netlist" "$TOP" scan_out "$work/inputs/netlist.v"
else
    cp "$netlist" "$work/inputs/netlist.v"
fi
hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/inputs/stages"
    hints="hints: ['inputs/stages']"
fi

liberty=$(for lib in $CELL_LIB $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [${liberty%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    # two asynchronous clocks: glitches and crossings are left to the crossing check of sign-off
    echo "control_rule: off"
    if [ "$scan" = scan ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "$hints"
    echo "budget_wall_s: $EQCHECK_WALL_S"
    echo "threads: $THREADS"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# only exit 0 is a proof; 1 is a difference and 2 no answer
status=0
(cd "$work" && $EQCHECK --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict" "$work/eqcheck.out" || tail -5 "$work/eqcheck.out"
exit $status
