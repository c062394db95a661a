#!/bin/sh
# usage: tools/eqcheck_differences.sh WORK GOLDEN CANDIDATE POINTS
# Lists the next-state points of CANDIDATE that differ from GOLDEN, registers paired by name, one a line.
set -eu
work=$(realpath -m "$1")/job
golden=$2
candidate=$3
points=$4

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
    echo "registers: paired"
    echo "mode: strict"
    echo "clock: ['clk', 'pclk']"
    # one sweep that lists every point that differs, in place of a proof that stops at the first
    echo "search: points"
    echo "max_reported_differences: 100000"
    echo "budget_wall_s: $EQCHECK_WALL_S"
    echo "threads: $THREADS"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

status=0
(cd "$work" && $EQCHECK --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict" "$work/eqcheck.out" || tail -5 "$work/eqcheck.out"

# a change must differ somewhere, and the sweep must have ended with its list of points
python3 - "$work/report.json" "$points" "$status" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
status = int(sys.argv[3])
reasons = report.get("reasons", [])
codes = [reason.get("code") for reason in reasons]
left = [reason for reason in reasons if reason.get("code") == "points-left"]
if status != 2 or codes != ["points-left"] or not left[0].get("objects"):
    sys.exit("differences: no list of differing points (exit %d, reasons %s)" % (status, codes))
points = left[0]["objects"]
if len(points) != left[0].get("objects_count"):
    sys.exit("differences: %d of %d points listed" % (len(points), left[0].get("objects_count")))
undecided = [point for point in points if not point.startswith("differs ")]
if undecided:
    sys.exit("differences: %d points not decided, such as %s" % (len(undecided), undecided[0]))
names = sorted(set(point.split(" ", 1)[1] for point in points))
with open(sys.argv[2], "w") as stream:
    stream.write("# next-state points that differ from the frozen synthesis, listed by the equivalence checker\n")
    for name in names:
        stream.write(name + "\n")
print("differences: %d points" % len(names))
PYTHON
