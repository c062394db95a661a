#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL_LIBRARY = "sky130_fd_sc_hd__{}.lib"
TYPICAL = "tt_025C_1v80"

# standard-cell arcs whose corner ratios stand in for the SRAM's own: the clock-to-output of a
# flop, and the stages of a buffer chain such as drives the macro's outputs
ARCS = [
    ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK"),
    ("sky130_fd_sc_hd__buf_2", "X", "A"),
    ("sky130_fd_sc_hd__buf_4", "X", "A"),
    ("sky130_fd_sc_hd__clkbuf_4", "X", "A"),
]

# Input slews of the arcs, in ns: a sharp internal edge and a clock edge at the tree's sink slew.
# The loads are the macro's own output load points, taken from its view.
SLEWS = [0.04, 0.15]

DELAY_TABLES = {"cell_rise", "cell_fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
               "three_state_enable", "three_state_disable", "preset", "clear"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period",
               "skew_rising", "skew_falling", "non_seq_setup_rising", "non_seq_setup_falling",
               "non_seq_hold_rising", "non_seq_hold_falling", "nochange_high_high", "nochange_high_low",
               "nochange_low_high", "nochange_low_low"}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)


def tokens(text, position):
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text at offset {position}")
        word = match.group(0)
        if not (word.startswith("/*") or word.startswith("//") or word.startswith("\\") or word.isspace()):
            yield word, match.start(), match.end()
        position = match.end()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or (child.args and child.args[0] == name))]

    def value(self, name):
        if name not in self.simple:
            raise LibertyError(f"{self.kind}({', '.join(self.args)}) has no {name}")
        return self.simple[name][0]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(text, position):
    """Parse the group that starts at position; return it and the offset after its closing brace."""
    stream = tokens(text, position)
    root = None
    stack = []
    pending = []
    for word, start, end in stream:
        if word == "{":
            if len(pending) < 3 or pending[1][0] != "(" or pending[-1][0] != ")":
                raise LibertyError(f"group without a name at offset {start}")
            group = Group(pending[0][0], [unquote(w) for w, _, _ in pending[2:-1] if w != ","])
            if stack:
                stack[-1].children.append(group)
            else:
                root = group
            stack.append(group)
            pending = []
        elif word == "}":
            if pending or not stack:
                raise LibertyError(f"unexpected '}}' at offset {start}")
            stack.pop()
            if not stack:
                return root, end
        elif word == ";":
            if not stack:
                raise LibertyError(f"statement outside a group at offset {start}")
            if len(pending) >= 3 and pending[1][0] == ":":
                stack[-1].simple[pending[0][0]] = (unquote(pending[2][0]), pending[2][1], pending[-1][2])
            elif len(pending) >= 3 and pending[1][0] == "(" and pending[-1][0] == ")":
                stack[-1].complex.setdefault(pending[0][0], []).append(
                    ([unquote(w) for w, _, _ in pending[2:-1] if w != ","], pending[1][1], pending[-1][2]))
            elif pending:
                raise LibertyError(f"unreadable statement at offset {pending[0][1]}")
            pending = []
        else:
            pending.append((word, start, end))
    raise LibertyError("file ends inside a group")


def numbers(words, where):
    values = []
    for word in words:
        for item in word.split(","):
            item = item.strip()
            if not item:
                continue
            if not NUMBER.fullmatch(item):
                raise LibertyError(f"{where}: '{item}' is not a number")
            values.append(float(item))
    if not values:
        raise LibertyError(f"{where}: no values")
    return values


class CellLibrary:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.templates = {}
        for match in re.finditer(r'lu_table_template\s*\(\s*"?([\w.]+)"?\s*\)\s*\{([^}]*)\}', self.text):
            body = match.group(2)
            variables = dict(re.findall(r'(variable_[12])\s*:\s*"?(\w+)"?\s*;', body))
            self.templates[match.group(1)] = variables
        default = re.search(r'default_operating_conditions\s*:\s*"?([\w.]+)"?\s*;', self.text)
        if not default:
            raise LibertyError(f"{path}: no default_operating_conditions")
        match = re.search(r'operating_conditions\s*\(\s*"?' + re.escape(default.group(1)) + r'"?\s*\)\s*\{', self.text)
        if not match:
            raise LibertyError(f"{path}: no operating_conditions {default.group(1)}")
        conditions, _ = parse_group(self.text, match.start())
        self.voltage = float(conditions.value("voltage"))
        self.temperature = float(conditions.value("temperature"))

    def cell(self, name):
        match = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', self.text)
        if not match:
            raise LibertyError(f"{self.path}: no cell {name}")
        return parse_group(self.text, match.start())[0]

    def table(self, cell_name, pin_name, related, table_name):
        cell = self.cell(cell_name)
        pins = cell.find("pin", pin_name)
        if len(pins) != 1:
            raise LibertyError(f"{self.path}: {cell_name} has no single pin {pin_name}")
        arcs = [timing for timing in pins[0].find("timing")
                if unquote(timing.simple.get("related_pin", ("",))[0]) == related]
        tables = [table for timing in arcs for table in timing.find(table_name)]
        if len(tables) != 1:
            raise LibertyError(f"{self.path}: {cell_name} {related}->{pin_name} has {len(tables)} {table_name} tables")
        return Table(self, tables[0], f"{cell_name} {related}->{pin_name} {table_name}")


class Table:
    def __init__(self, library, group, where):
        self.where = where
        variables = library.templates.get(group.args[0] if group.args else "")
        if variables is None:
            raise LibertyError(f"{library.path}: {where} has no template")
        axes = {}
        for number in ("1", "2"):
            if f"index_{number}" not in group.complex:
                raise LibertyError(f"{library.path}: {where} has no index_{number}")
            axes[variables.get(f"variable_{number}")] = numbers(group.complex[f"index_{number}"][0][0], where)
        if set(axes) != {"input_net_transition", "total_output_net_capacitance"}:
            raise LibertyError(f"{library.path}: {where} is not a table of slew and load")
        self.slews = axes["input_net_transition"]
        self.loads = axes["total_output_net_capacitance"]
        rows = numbers(group.complex["values"][0][0], where) if "values" in group.complex else []
        first = variables["variable_1"]
        count_1 = len(self.slews if first == "input_net_transition" else self.loads)
        count_2 = len(rows) // count_1 if count_1 else 0
        if count_1 * count_2 != len(rows) or count_2 != len(self.loads if first == "input_net_transition" else self.slews):
            raise LibertyError(f"{library.path}: {where} has {len(rows)} values for its indices")
        if first == "input_net_transition":
            self.values = [rows[i * count_2:(i + 1) * count_2] for i in range(count_1)]
        else:
            self.values = [[rows[j * count_1 + i] for j in range(count_2)] for i in range(count_1)]

    def at(self, slew, load):
        def bracket(axis, x, name):
            if not axis[0] <= x <= axis[-1]:
                raise LibertyError(f"{self.where}: {name} {x} outside {axis[0]} to {axis[-1]}")
            for i in range(len(axis) - 1):
                if x <= axis[i + 1]:
                    return i, (x - axis[i]) / (axis[i + 1] - axis[i])
            return len(axis) - 2, 1.0
        i, u = bracket(self.slews, slew, "slew")
        j, v = bracket(self.loads, load, "load")
        grid = self.values
        return ((1 - u) * (1 - v) * grid[i][j] + u * (1 - v) * grid[i + 1][j]
                + (1 - u) * v * grid[i][j + 1] + u * v * grid[i + 1][j + 1])


def output_loads(macro, templates):
    loads = set()
    for timing, table, name in tables_of(macro):
        if name in DELAY_TABLES:
            template = templates.get(table.args[0] if table.args else "")
            if template is None:
                raise LibertyError(f"macro table {name} has no template")
            load_axis = [key for key, value in template.simple.items()
                         if key.startswith("variable_") and value[0] == "total_output_net_capacitance"]
            if len(load_axis) != 1:
                raise LibertyError(f"macro template {template.args[0]} has no load axis")
            index = "index_" + load_axis[0][-1]
            entry = table.complex.get(index) or template.complex.get(index)
            if entry is None:
                raise LibertyError(f"macro template {template.args[0]} has no {index}")
            loads.update(numbers(entry[0][0], f"macro template {template.args[0]}"))
    if not loads:
        raise LibertyError("the macro view has no delay tables")
    return sorted(loads)


def tables_of(group):
    for child in group.children:
        if child.kind == "timing":
            for table in child.children:
                yield child, table, table.kind
        elif child.kind in ("pin", "bus", "bundle", "cell"):
            yield from tables_of(child)


def measure(cell_libraries, slow, fast, loads, log):
    ratios = {slow: {"delay": [], "transition": []}, fast: {"delay": [], "transition": []}}
    log.append(f"{'arc':44} {'table':16} {'slew':>6} {'load':>8} {'tt':>8} {slow:>14} {fast:>14}")
    for cell, pin, related in ARCS:
        for name in sorted(DELAY_TABLES | TRANSITION_TABLES):
            kind = "delay" if name in DELAY_TABLES else "transition"
            tables = {corner: library.table(cell, pin, related, name) for corner, library in cell_libraries.items()}
            for slew in SLEWS:
                for load in loads:
                    typical = tables[TYPICAL].at(slew, load)
                    if typical <= 0:
                        raise LibertyError(f"{cell} {name} is not positive at slew {slew}, load {load}")
                    line = f"{cell + ' ' + related + '->' + pin:44} {name:16} {slew:6.3f} {load * 1000:6.2f}fF {typical:8.4f}"
                    for corner in (slow, fast):
                        value = tables[corner].at(slew, load)
                        ratios[corner][kind].append(value / typical)
                        line += f" {value:8.4f} {value / typical:5.3f}"
                    log.append(line)
    chosen = {
        slow: {kind: max(values) for kind, values in ratios[slow].items()},
        fast: {kind: min(values) for kind, values in ratios[fast].items()},
    }
    for kind in ("delay", "transition"):
        if chosen[slow][kind] <= 1.0 or chosen[fast][kind] >= 1.0:
            raise LibertyError(f"{kind} ratios {chosen[slow][kind]:.3f} and {chosen[fast][kind]:.3f} are not slow and fast")
    return chosen


def scaled(value, ratio, check):
    # a check takes the tighter of its typical and scaled values, so that neither corner eases it
    return max(value, value * ratio) if check else value * ratio


def format_number(value):
    text = f"{value:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def scale_view(text, macro, corner, ratios, library):
    edits = []
    counts = {"delay": 0, "transition": 0, "check": 0}
    for timing, table, name in tables_of(macro):
        timing_type = unquote(timing.simple.get("timing_type", ("combinational",))[0])
        if name in CHECK_TABLES:
            if timing_type not in CHECK_TYPES:
                raise LibertyError(f"{name} in a timing group of type {timing_type}")
            ratio, check, kind = ratios["delay"], True, "check"
        elif name in DELAY_TABLES or name in TRANSITION_TABLES:
            if timing_type not in DELAY_TYPES:
                raise LibertyError(f"{name} in a timing group of type {timing_type}")
            kind = "delay" if name in DELAY_TABLES else "transition"
            ratio, check = ratios[kind], False
        else:
            raise LibertyError(f"unknown table {name} in a timing group of type {timing_type}")
        if "values" not in table.complex:
            raise LibertyError(f"{name} of type {timing_type} has no values")
        words, start, end = table.complex["values"][0]
        rows = []
        for word in words:
            row = [format_number(scaled(number, ratio, check)) for number in numbers([word], f"{timing_type} {name}")]
            rows.append('"' + ", ".join(row) + '"')
        edits.append((start, end, "(" + ", \\\n                   ".join(rows) + ")"))
        counts[kind] += 1

    # library name and conditions of the corner
    header = re.match(r'\s*library\s*\(\s*"?([\w.]+)"?\s*\)', text)
    if not header or "_TT_1p8V_25C" not in header.group(1):
        raise LibertyError("the view's library name does not name its typical corner")
    edits.append((header.start(1), header.end(1), header.group(1).replace("_TT_1p8V_25C", f"_{corner}")))
    typical_voltage = None
    for name, new in (("voltage", library.voltage), ("temperature", library.temperature),
                      ("nom_voltage", library.voltage), ("nom_temperature", library.temperature)):
        found = list(re.finditer(r'\b' + name + r'\s*:\s*([-+\d.eE]+)\s*;', text))
        if len(found) != 1:
            raise LibertyError(f"the view has {len(found)} {name} statements")
        if name == "voltage":
            typical_voltage = float(found[0].group(1))
        edits.append((found[0].start(1), found[0].end(1), format_number(new)))
    supplies = [match for match in re.finditer(r'voltage_map\s*\(\s*(\w+)\s*,\s*([-+\d.eE]+)\s*\)', text)
                if float(match.group(2)) == typical_voltage]
    if not supplies:
        raise LibertyError("the view has no voltage_map at its nominal voltage")
    for match in supplies:
        edits.append((match.start(2), match.end(2), format_number(library.voltage)))

    edits.sort()
    for (start, end, _), (next_start, _, _) in zip(edits, edits[1:]):
        if end > next_start:
            raise LibertyError("overlapping edits")
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("typical_view")
    parser.add_argument("cell_lib_dir")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    options = parser.parse_args()

    source = options.typical_view
    if "_TT_1p8V_25C.lib" not in os.path.basename(source):
        raise LibertyError(f"{source} is not a typical view")
    with open(source) as handle:
        text = handle.read()
    if re.search(r'max_transition\s*:\s*0\.04\s*;', text):
        raise LibertyError(f"{source} still holds the 0.04 ns pin slew limit")
    library_match = re.search(r'\blibrary\s*\(', text)
    if not library_match:
        raise LibertyError(f"{source}: no library group")
    library_group, _ = parse_group(text, library_match.start())
    cells = library_group.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{source} holds {len(cells)} cells")
    macro = cells[0]
    templates = {group.args[0]: group for group in library_group.find("lu_table_template")}
    loads = output_loads(macro, templates)

    cell_libraries = {corner: CellLibrary(os.path.join(options.cell_lib_dir, CELL_LIBRARY.format(corner)))
                      for corner in (TYPICAL, options.slow, options.fast)}
    log = [f"corner ratios of {os.path.basename(source)} from {options.cell_lib_dir}", ""]
    ratios = measure(cell_libraries, options.slow, options.fast, loads, log)
    log.append("")
    log.append("delay and transition ratios: slow the largest, fast the smallest of the points above")
    log.append("checks take the tighter of their typical and scaled values")

    stem = source[:-len("_TT_1p8V_25C.lib")]
    for corner in (options.slow, options.fast):
        view, counts = scale_view(text, macro, corner, ratios[corner], cell_libraries[corner])
        target = f"{stem}_{corner}.lib"
        with open(target + ".part", "w") as handle:
            handle.write(view)
        os.replace(target + ".part", target)
        log.append(f"{corner}: delay x{ratios[corner]['delay']:.3f} ({counts['delay']} tables), transition "
                   f"x{ratios[corner]['transition']:.3f} ({counts['transition']} tables), {counts['check']} check tables, "
                   f"{format_number(cell_libraries[corner].voltage)} V {format_number(cell_libraries[corner].temperature)} C"
                   f" -> {os.path.basename(target)}")
    with open(f"{stem}_corners.log.part", "w") as handle:
        handle.write("\n".join(log) + "\n")
    os.replace(f"{stem}_corners.log.part", f"{stem}_corners.log")
    print("\n".join(log[-2:]))


if __name__ == "__main__":
    try:
        main()
    except (LibertyError, OSError) as error:
        print(f"sram_corners.py: {error}", file=sys.stderr)
        sys.exit(1)
