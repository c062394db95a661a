#!/usr/bin/env python3
"""The frozen synthesis with a stand-in for each register that the changed synthesis adds.

The equivalence checker pairs registers by name and stops where one has no partner, so each new register
is added to the frozen netlist with its data inputs tied low and its output unread. Only the list of
differing next-state points is taken from that comparison; the patched layout is proved on its own.
"""
import argparse
import re

from netlist_patch import Cones, Netlist, liberty_outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen_synth")
    parser.add_argument("changed_synth")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    outputs = liberty_outputs(arguments.liberty)
    frozen = Cones(Netlist(arguments.frozen_synth, outputs))
    changed = Cones(Netlist(arguments.changed_synth, outputs))
    added = sorted(set(changed.register) - set(frozen.register))
    if not added:
        raise SystemExit("stand_in_registers: the changed synthesis adds no register")

    wires = []
    cells = []
    for register in added:
        name = changed.register[register]
        cell, pins = changed.netlist.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if changed.netlist.is_output(name, pin):
                connections.append(".%s(\\%s )" % (pin, register))
            elif pin == "CLK":
                connections.append(".%s(%s)" % (pin, net))
            else:
                connections.append(".%s(1'b0)" % pin)
        wires.append("  wire \\%s ;" % register)
        cells.append("  %s \\%s  (%s);" % (cell, name, ", ".join(connections)))

    text = open(arguments.frozen_synth).read()
    header_end = text.index(");", text.index("module")) + 2
    body_end = text.rindex("endmodule")
    text = text[:header_end] + "\n" + "\n".join(wires) + text[header_end:body_end] + "\n".join(cells) + "\n" + text[body_end:]
    open(arguments.output, "w").write(text)
    print("stand-in registers: %d added to the frozen synthesis" % len(added))


if __name__ == "__main__":
    main()
