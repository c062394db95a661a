#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists.

Registers, macros and ports keep their names through synthesis, so the fan-in cone of every register
input, macro input and output port is compared between the frozen and the changed synthesis, by its
cells and their order up to the cone's boundary. A cone that differs, or belongs to a new register, is
copied from the changed synthesis into the routed netlist under new names, and the frozen register's
pin is moved onto it. What the old cone then leaves unread is removed by the layout stage.
"""
import argparse
import hashlib
import json
import re
import sys

sys.setrecursionlimit(1000000)

SCAN_TWIN = {"dfxtp": "sdfxtp", "edfxtp": "sedfxtp", "dfrtp": "sdfrtp"}
SEQUENTIAL = re.compile(r"__(s?e?df\w+|s?dlclkp\w*|dlx\w+|dlrt\w+)_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w+|dlymetal\w+)_\d+$")
CLOCK_PINS = {"CLK", "clk0", "clk1", "GATE_N"}


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", expression[1:-1])]
        bits = []
        for part in parts:
            bits.extend(split_bits(part, widths))
        return bits
    name = clean(expression)
    if name in widths and "[" not in name:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, outputs):
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if match:
                for name in match.group(5).split(","):
                    name = clean(name)
                    if match.group(2):
                        widths[name] = (int(match.group(3)), int(match.group(4)))
                    if match.group(1) != "wire":
                        if match.group(2):
                            high, low = widths[name]
                            step = -1 if high >= low else 1
                            for index in range(high, low + step, step):
                                self.ports["%s[%d]" % (name, index)] = match.group(1)
                        else:
                            self.ports[name] = match.group(1)
                continue
            if statement.startswith(("module", "endmodule", "assign")):
                if statement.startswith("assign"):
                    raise SystemExit("netlist_patch: assign statements are not handled: %s" % statement[:80])
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit("netlist_patch: unparsed statement in %s: %s" % (path, statement[:120]))
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell.startswith("endmodule"):
                continue
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pin, expression = pin_match.group(1), pin_match.group(2)
                if not expression.strip():
                    continue
                bits = split_bits(expression, widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    count = len(bits)
                    for offset, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, count - 1 - offset)] = bit
            if cell not in outputs and re.search(r"__(fill|tapvpwrvgnd|decap|fakediode)", cell):
                outputs[cell] = set()
            if cell not in outputs:
                raise SystemExit("netlist_patch: no Liberty view of %s" % cell)
            self.instances[name] = (cell, pins)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = outputs

    def sequential(self, name):
        cell = self.instances[name][0]
        return bool(SEQUENTIAL.search(cell)) or cell.startswith("sky130_sram")

    def is_output(self, name, pin):
        return pin.split("[")[0] in self.outputs[self.instances[name][0]]


def kept(name):
    """cells that synthesis keeps by name, such as the reset bypass multiplexers, are cone leaves"""
    return not re.match(r"_\d+_$", name)


def base(name):
    return re.sub(r"\$_\w+_$", "", name)


class Cones:
    """signatures of nets and cones, with registers, macros and ports as leaves"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.register = {base(name): name for name in netlist.instances if netlist.sequential(name)}

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            value = "const:" + net
        elif net not in netlist.driver:
            if netlist.ports.get(net) == "input":
                value = "port:" + net
            else:
                value = "open:" + net
        else:
            name, pin = netlist.driver[net]
            cell, pins = netlist.instances[name]
            if netlist.sequential(name):
                value = "reg:%s/%s" % (base(name), pin)
            elif BUFFER.search(cell):
                value = self.signature(pins["A"])
            else:
                parts = [re.sub(r"_\d+$", "", cell), pin]
                for input_pin in sorted(pins):
                    if not netlist.is_output(name, input_pin):
                        parts.append(input_pin + "=" + self.signature(pins[input_pin]))
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = value
        return value

    def endpoints(self):
        netlist = self.netlist
        points = {}
        for name, (cell, pins) in netlist.instances.items():
            if not netlist.sequential(name):
                continue
            for pin, net in pins.items():
                if netlist.is_output(name, pin) or pin in CLOCK_PINS:
                    continue
                points[(base(name), pin)] = self.signature(net)
        for port, direction in netlist.ports.items():
            if direction == "output":
                points[("port", port)] = self.signature(port)
        return points

    def cone(self, net, cells):
        netlist = self.netlist
        stack = [net]
        while stack:
            net = stack.pop()
            if net not in netlist.driver:
                continue
            name, pin = netlist.driver[net]
            if netlist.sequential(name) or kept(name) or name in cells:
                continue
            cells.add(name)
            cell, pins = netlist.instances[name]
            for input_pin, input_net in pins.items():
                if not netlist.is_output(name, input_pin):
                    stack.append(input_net)


def scan_twin(cell):
    match = re.match(r"(sky130_fd_sc_hd__)(\w+?)_(\d+)$", cell)
    if not match or match.group(2) not in SCAN_TWIN:
        raise SystemExit("netlist_patch: no scan twin for %s" % cell)
    return "%s%s_%s" % (match.group(1), SCAN_TWIN[match.group(2)], match.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen_synth")
    parser.add_argument("changed_synth")
    parser.add_argument("routed")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="next-state points that differ, one a line")
    parser.add_argument("--patch", required=True, help="Tcl list of the edits, read by the ECO stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs = liberty_outputs(arguments.liberty)
    frozen = Netlist(arguments.frozen_synth, outputs)
    changed = Netlist(arguments.changed_synth, outputs)
    routed = Netlist(arguments.routed, outputs)
    frozen_cones = Cones(frozen)
    changed_cones = Cones(changed)

    # Registers whose next state differs, as the equivalence checker lists them, and the rest of each
    # register vector, since the checker's list of differences can stop short.
    listed = set()
    for line in open(arguments.points):
        line = line.strip()
        if line and not line.startswith("#"):
            listed.add(base(line.split(":")[0]))
    vectors = set(re.sub(r"\[\d+\]$", "", register) for register in listed)
    frozen_registers = set(frozen_cones.register)
    added_registers = sorted(set(changed_cones.register) - frozen_registers)
    gone = sorted(frozen_registers - set(changed_cones.register))
    if gone:
        raise SystemExit("netlist_patch: registers of the frozen design gone: %s" % gone[:10])
    differing = []
    lost = []
    for register in sorted(frozen_registers):
        if re.sub(r"\[\d+\]$", "", register) not in vectors:
            continue
        name = changed_cones.register[register]
        pins = [pin for pin in changed.instances[name][1] if not changed.is_output(name, pin) and pin not in CLOCK_PINS]
        frozen_name = frozen_cones.register[register]
        frozen_pins = [pin for pin in frozen.instances[frozen_name][1]
                       if not frozen.is_output(frozen_name, pin) and pin not in CLOCK_PINS]
        for pin in frozen_pins:
            if pin not in pins:
                if pin != "DE":
                    raise SystemExit("netlist_patch: %s/%s has no counterpart in the changed synthesis" % (register, pin))
                # a register that the changed synthesis maps without its enable keeps the frozen cell, enable tied high
                lost.append((register, pin))
        for pin in pins:
            if pin not in frozen_pins:
                raise SystemExit("netlist_patch: %s/%s is new in the changed synthesis" % (register, pin))
            differing.append((register, pin))

    # cells of the changed cones and of the new registers' inputs
    cone_cells = set()
    for register, pin in differing:
        changed_cones.cone(changed.instances[changed_cones.register[register]][1][pin], cone_cells)
    for register in added_registers:
        name = changed_cones.register[register]
        for pin, net in changed.instances[name][1].items():
            if not changed.is_output(name, pin) and pin not in CLOCK_PINS:
                changed_cones.cone(net, cone_cells)

    # nets: cone-internal ones are new, leaves are the routed netlist's nets of the same register or port
    routed_register = {base(name): name for name in routed.instances if routed.sequential(name)}
    port_buffer = {}
    for name, (cell, pins) in routed.instances.items():
        if name.endswith("_port_buffer") or "input" in name:
            pass
    new_nets = {}

    def routed_net(net):
        if net in changed.driver:
            name, pin = changed.driver[net]
            if name in cone_cells:
                return ("new", new_nets.setdefault(net, "eco_net_%d" % len(new_nets)))
            if kept(name) and not changed.sequential(name):
                if name not in routed.instances:
                    raise SystemExit("netlist_patch: kept cell %s is not in the routed netlist" % name)
                return ("pin", name, pin)
            register = base(name)
            if register in added_registers:
                return ("new", new_nets.setdefault(net, register))
            if register not in routed_register:
                raise SystemExit("netlist_patch: register %s is not in the routed netlist" % register)
            return ("pin", routed_register[register], pin)
        if changed.ports.get(net) == "input":
            return ("port", net)
        raise SystemExit("netlist_patch: net %s has no driver" % net)

    lines = []
    cell_names = {}
    for index, name in enumerate(sorted(cone_cells)):
        cell_names[name] = "eco_cell_%d" % index
    for name in sorted(cone_cells):
        cell, pins = changed.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append([pin] + list(routed_net(net)))
        lines.append(["cell", cell_names[name], cell, name, connections])
    for register in added_registers:
        name = changed_cones.register[register]
        cell, pins = changed.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                connections.append([pin, "clock", net])
            else:
                connections.append([pin] + list(routed_net(net)))
        lines.append(["register", name, scan_twin(cell), cell, connections])
    for register, pin in differing:
        name = changed_cones.register[register]
        net = changed.instances[name][1][pin]
        target = routed_register[register]
        lines.append(["reconnect", target, pin] + list(routed_net(net)))

    for register, pin in lost:
        lines.append(["tie", routed_register[register], pin, 1])

    with open(arguments.patch, "w") as stream:
        stream.write("# generated by scripts/netlist_patch.py from the frozen and changed synthesis; edits in order\n")
        for line in lines:
            stream.write(tcl_list(line) + "\n")

    registers_differing = sorted(set(register for register, pin in differing))
    report = {
        "registers_listed": len(listed),
        "endpoints_differing": len(differing),
        "registers_differing": len(registers_differing),
        "registers_added": len(added_registers),
        "enables_tied": ["%s/%s" % point for point in lost],
        "cone_cells": len(cone_cells),
        "new_nets": len(new_nets),
        "differing": ["%s/%s" % point for point in differing],
        "added": added_registers,
    }
    json.dump(report, open(arguments.report, "w"), indent=1)
    print("netlist patch: %d registers listed, %d pins of %d registers moved onto new cones, %d registers added, "
          "%d cells to add" % (len(listed), len(differing), len(registers_differing), len(added_registers), len(cone_cells)))


def tcl_word(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    value = str(value)
    if re.search(r"[\s{}\[\]$\\\"]", value) or value == "":
        return "{" + value + "}"
    return value


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


if __name__ == "__main__":
    main()
