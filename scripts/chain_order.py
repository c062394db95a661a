#!/usr/bin/env python3
"""Scan chains of a patched netlist against the frozen one: with the added registers taken out, every
chain holds the same registers in the same order; the added registers and the new lengths are listed."""
import argparse
import json
import sys


def chains(path):
    result = []
    for line in open(path):
        if line.startswith("chain "):
            result.append((line.split()[1:3], []))
        elif line.strip():
            result[-1][1].append(line.strip().lstrip("\\"))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--added", required=True, help="report of the netlist patch, with the added registers")
    arguments = parser.parse_args()

    added = set(json.load(open(arguments.added))["added"])
    frozen = chains(arguments.frozen)
    patched = chains(arguments.patched)
    if len(frozen) != len(patched):
        sys.exit("scan order FAILED: %d chains, %d in the frozen netlist" % (len(patched), len(frozen)))
    failed = 0
    placed = 0
    for (frozen_head, frozen_cells), (patched_head, patched_cells) in zip(frozen, patched):
        new = [cell for cell in patched_cells if cell.split("$_")[0] in added]
        kept = [cell for cell in patched_cells if cell.split("$_")[0] not in added]
        placed += len(new)
        status = "same order" if kept == frozen_cells else "ORDER CHANGED"
        if kept != frozen_cells or frozen_head != patched_head:
            failed += 1
        print("chain %s %s: %d registers, %d before, %d added, %s" % (patched_head[0], patched_head[1], len(patched_cells),
                                                                     len(frozen_cells), len(new), status))
    if placed != len(added):
        print("scan order FAILED: %d of %d added registers are in a chain" % (placed, len(added)))
        failed += 1
    if failed:
        sys.exit("scan order FAILED")
    print("scan order unchanged: %d chains, %d added registers in them" % (len(patched), placed))


if __name__ == "__main__":
    main()
