"""Power of sign-off runs by group, from the power check's instance table and its report.

usage: python3 scripts/power_groups.py RUN [RUN ...]   (RUN is a sign-off folder such as build/signoff/tracking_engine)

Prints a reStructuredText table with the instances and milliwatts of each group in each run. Macros count
their pin power from the instance table plus the figure that the configuration adds for each, the clock
group is the check's own, and the flops are split by cell and by register name.
"""
import csv
import json
import re
import sys
from pathlib import Path

LINE_WORDS = re.compile(r"^head\[\d+\]\.unit\.lines\.(centers\[\d+\]\.)?(nominal|working|next|integrator)\[")
LABELS = [
    ("macros", "SRAMs, pin power and the configured 5 mW each"),
    ("macro_pins", "of which the SRAMs' pin power"),
    ("sedfxtp", "enable scan flops (sedfxtp)"),
    ("flops", "other flops"),
    ("line_words", "line state's center and integrator words, in the two rows above"),
    ("gates", "clock gates"),
    ("clock", "clock group of the check (tree cells and gates)"),
    ("combinational", "combinational, with repair and hold buffers"),
    ("total", "total"),
]


def groups(run):
    if not (run / "report.json").exists():
        sys.exit(f"no report.json in {run}")
    figures = json.loads((run / "report.json").read_text())["figures"]
    instances = run / "power" / "instances.tsv"
    groups_log = run / "power" / "clocks.log"
    if not instances.exists() or not groups_log.exists():
        sys.exit(f"no power tables in {run}")
    clock_group = set()
    for line in groups_log.read_text().splitlines():
        fields = line.split(" ", 2)
        if fields[0] == "GROUP" and fields[1] == "clock":
            clock_group.add(fields[2].replace("\\", ""))
    if not clock_group:
        sys.exit(f"no clock group in {groups_log}")

    rows = {key: [0, 0.0] for key, _ in LABELS}
    with instances.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = row["instance"]
            cell = row["cell"].replace("sky130_fd_sc_hd__", "")
            power = float(row["total_w"]) * 1e3
            if cell.startswith("sky130_sram"):
                key = "macro_pins"
            elif "clkp" in cell:
                key = "gates"
            elif name in clock_group:
                key = "clock"
            elif cell.startswith("sedfxtp"):
                key = "sedfxtp"
            elif re.match(r"s?e?d[fl]", cell):
                key = "flops"
            else:
                continue
            rows[key][0] += 1
            rows[key][1] += power
            if key in ("sedfxtp", "flops") and LINE_WORDS.match(name):
                rows["line_words"][0] += 1
                rows["line_words"][1] += power

    rows["macros"] = [rows["macro_pins"][0], figures["macro_power_mw"]]
    rows["clock"] = [rows["clock"][0] + rows["gates"][0], figures["clock_power_mw"]]
    rows["combinational"] = [None, figures["combinational_power_mw"]]
    rows["total"] = [None, figures["power_mw"]]
    return rows


runs = [Path(argument) for argument in sys.argv[1:]]
if not runs:
    sys.exit(__doc__)
tables = [groups(run) for run in runs]

print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - group")
for run in runs:
    print(f"     - instances, {run.name}")
    print(f"     - mW, {run.name}")
for key, label in LABELS:
    print(f"   * - {label}")
    for table in tables:
        count, power = table[key]
        print(f"     - {count:,}" if count is not None else "     -")
        print(f"     - {power:.1f}")
