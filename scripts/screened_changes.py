#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import sys

FIGURES = ("cells_added", "cells_resized", "cells_moved", "cells_removed")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"screened changes FAILED: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# instances of the A0 database that count: all but fill, taps and antenna diodes, which the frozen check
# leaves out of its figures too
def count_instances(path, skipped):
    counted = 0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return counted
            elif inside:
                match = COMPONENT.match(line)
                if match and not any(match.group(2).startswith(prefix) for prefix in skipped):
                    counted += 1
    fail(f"no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the screened sign-off")
    parser.add_argument("--start", required=True, help="the A0 DEF that the frozen check started from")
    parser.add_argument("--limit", type=float, default=3.0, help="added and resized instances, percent")
    parser.add_argument("--skip", nargs="*", default=["sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tapvpwrvgnd_", "sky130_fd_sc_hd__diode_"],
                        help="cells that are not counted as instances")
    arguments = parser.parse_args()

    try:
        report = json.loads(pathlib.Path(arguments.report).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.report}: {error}")
    frozen = report.get("checks", {}).get("frozen")
    if frozen is None:
        fail("the report has no frozen check")
    if frozen.get("status") not in ("pass", "fail"):
        fail(f"the frozen check did not run to its end: {frozen.get('status')}")
    figures = {}
    for name in FIGURES:
        value = frozen.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, int) or value < 0:
            fail(f"the frozen check gives no figure {name}")
        figures[name] = value

    # the count must come from the database that the check compared with
    recorded = report.get("inputs", {}).get(arguments.start)
    if recorded is None:
        fail(f"{arguments.start} is not among the inputs of the report")
    if recorded != sha256(arguments.start):
        fail(f"{arguments.start} has changed since the sign-off run")
    instances = count_instances(arguments.start, arguments.skip)
    if instances == 0:
        fail(f"no counted instance in {arguments.start}")

    changed = figures["cells_added"] + figures["cells_resized"]
    share = 100.0 * changed / instances
    print(f"A0 instances without fill, taps and antenna diodes: {instances}")
    print(f"added {figures['cells_added']}, resized {figures['cells_resized']}: {share:.2f}% "
          f"(limit {arguments.limit:g}%)")
    print(f"A0 instances moved {figures['cells_moved']}, removed {figures['cells_removed']}")

    faults = []
    if share > arguments.limit:
        faults.append(f"{share:.2f}% of the instances added or resized, over {arguments.limit:g}%")
    # only added instances are legalized, so any A0 instance that moved or went is a fault
    if figures["cells_moved"]:
        placement = next((item for item in frozen.get("items", []) if item.get("name") == "placement"), {})
        faults.append(f"{figures['cells_moved']} A0 instances moved: {placement.get('text', 'not listed')}")
    if figures["cells_removed"]:
        faults.append(f"{figures['cells_removed']} A0 instances removed")
    if faults:
        fail("; ".join(faults))
    print("screened changes passed")


if __name__ == "__main__":
    main()
