#!/bin/sh
set -eu
work=$1
golden=$2
candidate=$3

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")/job
rm -rf "$work"
mkdir -p "$work/inputs"
cp "$golden" "$work/inputs/golden.v"
cp "$candidate" "$work/inputs/candidate.v"

liberty=$(for lib in $CELL_LIB $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
{
    echo "input_paths: ['inputs/golden.v', 'inputs/candidate.v']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [${liberty%, }]"
    # the ECO adds and sizes cells only, so every register, scan path included, pairs with its own
    echo "registers: paired"
    echo "mode: strict"
    echo "clock: ['clk', 'pclk']"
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
