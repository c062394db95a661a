#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="IR-drop feed points at both ends of every top-layer strap of each supply")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--layer", default="met5")
parser.add_argument("--inset", type=float, default=0.8, help="distance of a point from the strap's end, um")
args = parser.parse_args()

units = None
net = None
straps = {}
in_special = False
wire = re.compile(r"\b" + re.escape(args.layer) + r"\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
with open(args.def_file) as stream:
    for line in stream:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            match = wire.search(line)
            if match and net:
                _, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.setdefault(net, []).append(tuple(int(value) for value in (x0, y0, x1, y1)))

if units is None or not straps:
    sys.exit(f"no {args.layer} straps found in {args.def_file}")

lines = [
    f"# written by scripts/power_sources.py from {args.def_file}",
    f"# each supply is fed at both ends of each of its {args.layer} straps, where the chip's mesh meets the block",
    "[power]",
]
for name in sorted(straps):
    points = []
    for x0, y0, x1, y1 in straps[name]:
        if y0 == y1:
            ends = [(min(x0, x1) / units + args.inset, y0 / units), (max(x0, x1) / units - args.inset, y0 / units)]
        else:
            ends = [(x0 / units, min(y0, y1) / units + args.inset), (x0 / units, max(y0, y1) / units - args.inset)]
        points += [f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y in ends]
    lines.append(f"sources.{name} = [")
    lines += [f"  {point}," for point in points]
    lines.append("]")
    print(f"{name}: {len(straps[name])} straps, {len(points)} feed points")

with open(args.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
