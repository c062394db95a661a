#!/usr/bin/env python3
import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", re.S)
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
MODEL_OUTPUT = re.compile(r"\boutput\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*(?!input|output|inout)\w+)*)")
MODEL_INPUT = re.compile(r"\binput\b\s*(?:wire|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*(?!input|output|inout)\w+)*)")
MODEL_INSTANCE = re.compile(r"^\s*([\w$]+)\s+(?:`\w+\s+)?[\w$]+\s*\(", re.M)
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+")

SUPPLIES = {"VPWR", "VGND", "VPB", "VNB", "KAPWR"}
CLOCK_INPUTS = ("CLK", "A")


def port_names(pattern, text):
    return {word.strip() for declaration in pattern.finditer(text) for word in declaration.group(1).split(",")}


# output pins of every cell, and the cells that only buffer or invert their one input
def read_models(paths):
    outputs = {}
    repeaters = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in MODEL_MODULE.finditer(text):
            cell, body = match.groups()
            outputs.setdefault(cell, set()).update(port_names(MODEL_OUTPUT, body))
            inputs = port_names(MODEL_INPUT, body) - SUPPLIES
            primitives = [name for name in MODEL_INSTANCE.findall(body) if "pwrgood" not in name]
            if len(inputs) == 1 and primitives and set(primitives) <= {"buf", "not"}:
                repeaters[cell] = (inputs.pop(), primitives.count("not") % 2)
    return outputs, repeaters


def read_netlist(path, top):
    text = open(path).read()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(.*?\);", text, re.S)
    if not header:
        raise SystemExit(f"scan_chains.py: no module {top} in {path}")
    body = text[header.end():text.find("endmodule", header.end())]

    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            direction, high, low, names = DECLARATION.match(statement).groups()
            for name in (word.strip() for word in names.split(",")):
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
        elif keyword in ("wire", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            assigns.append((target.strip(), source.strip()))
        else:
            match = INSTANCE.fullmatch(statement)
            if not match:
                raise SystemExit(f"scan_chains.py: statement not understood: {statement[:120]}")
            cell, name, connections = match.groups()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
            instances[name.strip()] = (cell, pins)
    return ports, instances, assigns


class Design:
    def __init__(self, ports, instances, assigns, outputs, repeaters):
        self.ports = ports
        self.repeaters = repeaters
        self.instances = instances
        self.drivers = {}
        for name, direction in ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
        for target, source in assigns:
            self.drivers[target] = ("assign", source)
        missing = set()
        for name, (cell, pins) in instances.items():
            if cell not in outputs:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                if pin in outputs[cell] and net and not CONSTANT.fullmatch(net):
                    self.drivers[net] = ("pin", name, pin)
        if missing:
            raise SystemExit(f"scan_chains.py: no model of {', '.join(sorted(missing))}")
        self.clock_cache = {}

    def is_scan_flop(self, name):
        pins = self.instances[name][1]
        return "SCD" in pins and "SCE" in pins

    # the flop, port or other source behind a scan net, through buffers and inverters,
    # with the number of inversions on the way
    def scan_source(self, net):
        inversions = 0
        visited = set()
        while True:
            if not net:
                return ("open", None, inversions)
            if net in visited:
                return ("loop", net, inversions)
            visited.add(net)
            if CONSTANT.fullmatch(net):
                return ("constant", net, inversions)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, inversions)
            if driver[0] == "port":
                return ("port", driver[1], inversions)
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            cell, pins = self.instances[name]
            if cell in self.repeaters:
                pin, inverting = self.repeaters[cell]
                inversions += inverting
                net = pins.get(pin)
                continue
            if self.is_scan_flop(name) and pin == "Q":
                return ("flop", name, inversions)
            return ("cell", f"{cell} {name} pin {pin}", inversions)

    # the clock port behind a net, through buffers, inverters and clock gates
    def clock_source(self, net):
        trail = []
        source = None
        while source is None:
            if net in self.clock_cache:
                source = self.clock_cache[net]
                break
            if net in trail:
                source = ""
                break
            trail.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                source = ""
            elif driver[0] == "port":
                source = driver[1]
            elif driver[0] == "assign":
                net = driver[1]
            else:
                pins = self.instances[driver[1]][1]
                inputs = [pins[pin] for pin in CLOCK_INPUTS if pins.get(pin)]
                if inputs:
                    net = inputs[0]
                else:
                    source = ""
        for visited in trail:
            self.clock_cache[visited] = source
        return source


def trace_chain(design, index):
    errors = []
    flops = []
    seen = set()
    kind, name, inversions = design.scan_source(f"scan_out[{index}]")
    while True:
        if inversions % 2:
            where = f"SCD of {flops[-1]}" if flops else f"scan_out[{index}]"
            errors.append(f"{where} is inverted from its source ({inversions} inverters)")
        if kind != "flop":
            break
        if name in seen:
            errors.append(f"loop at {name}")
            break
        seen.add(name)
        flops.append(name)
        kind, name, inversions = design.scan_source(design.instances[name][1].get("SCD"))
    if kind == "port" and name != f"scan_in[{index}]":
        errors.append(f"traces back to port {name}")
    elif kind in ("constant", "undriven", "open", "loop", "cell"):
        where = f"SCD of {flops[-1]}" if flops else f"scan_out[{index}]"
        source = {"constant": f"the constant {name}", "undriven": f"the undriven net {name}", "open": "nothing",
                  "loop": f"a loop of buffers at {name}", "cell": name}[kind]
        errors.append(f"broken {len(flops)} flops from scan_out: {where} is driven by {source}")
    flops.reverse()
    return flops, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--table", required=True)
    parser.add_argument("--order", required=True)
    arguments = parser.parse_args()

    design = Design(*read_netlist(arguments.netlist, arguments.top), *read_models(arguments.models))
    chain_count = sum(1 for port in design.ports if port.startswith("scan_out["))
    if chain_count == 0 or chain_count != sum(1 for port in design.ports if port.startswith("scan_in[")):
        raise SystemExit("scan_chains.py: scan_in and scan_out differ in width or are missing")

    failed = 0
    chains = []
    owner = {}
    for index in range(chain_count):
        flops, errors = trace_chain(design, index)
        domains = sorted({design.clock_source(design.instances[flop][1].get("CLK")) for flop in flops})
        if len(domains) > 1:
            errors.append(f"flops on several clocks: {', '.join(source or 'none' for source in domains)}")
        clock = domains[0] if len(domains) == 1 else arguments.clocks[0]
        if clock not in arguments.clocks:
            errors.append(f"clocked from '{clock}'")
            clock = arguments.clocks[0]
        for flop in flops:
            if flop in owner:
                errors.append(f"{flop} is also on chain {owner[flop]}")
            owner.setdefault(flop, index)
        chains.append((index, clock, flops, not errors))
        if errors:
            failed += 1
            for error in errors:
                print(f"scan chain {index}: {error}")
        else:
            print(f"scan chain {index} on {clock}: {len(flops)} flops")

    # flops on no chain, grouped by the chain or scan input that they are shifted from
    origin = {}
    for flop in design.instances:
        if not design.is_scan_flop(flop) or flop in owner:
            continue
        trail = []
        source = flop
        while source not in origin and source not in owner and source not in trail:
            trail.append(source)
            kind, name, _ = design.scan_source(design.instances[source][1].get("SCD"))
            if kind == "port" and name.startswith("scan_in["):
                origin[source] = int(name[len("scan_in["):-1])
            elif kind != "flop":
                origin[source] = None
            else:
                source = name
        start = origin.get(source, owner.get(source))
        for name in trail:
            origin.setdefault(name, start)
    groups = {}
    for flop, start in origin.items():
        groups.setdefault(start, []).append(flop)
    for start, flops in sorted(groups.items(), key=lambda item: -1 if item[0] is None else item[0]):
        failed += 1
        where = f"scan chain {start}" if start is not None else "no scan input"
        print(f"{where}: scan flops shifted from it that reach no scan_out: {len(flops)}, among them {flops[0]}")

    # a broken chain gets length 0, so the testbench measures it without an expected length
    lengths = ", ".join(str(len(flops)) if complete else "0" for _, _, flops, complete in chains)
    on_clock = ", ".join(str(arguments.clocks.index(clock)) for _, clock, _, _ in chains)
    with open(arguments.table, "w") as table:
        table.write(f"localparam int CHAINS = {chain_count};\n")
        table.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        table.write(f"localparam int CHAIN_CLOCK [CHAINS] = '{{{on_clock}}};\n")
    with open(arguments.order, "w") as order:
        for index, clock, flops, complete in chains:
            order.write(f"chain {index} {clock} {len(flops)}{'' if complete else ' broken'}\n")
            order.writelines(f"  {flop}\n" for flop in flops)

    if failed:
        print(f"scan trace FAILED: {failed} faults")
        sys.exit(1)
    print(f"scan trace passed: {chain_count} chains, {len(owner)} flops")


if __name__ == "__main__":
    main()
