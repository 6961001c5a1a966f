#!/usr/bin/env python3
"""Port timing, clock arrival, pins and supplies of the hand-off views, as reStructuredText."""

import argparse
import bisect
import gzip
import os
import re
import sys
import tkinter
from collections import defaultdict, deque

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "hclk")
INTERFACES = (
    ("pixel input", re.compile(r"pix_")),
    ("write-back", re.compile(r"rec_")),
    ("decision output", re.compile(r"dec_")),
    ("AHB-Lite", re.compile(r"ahb_")),
    ("resets", re.compile(r"(rst_core_n|hresetn)$")),
    ("scan", re.compile(r"scan_")),
)
ARRIVAL_COLUMNS = ("clock", "pins", "early_mean_ps", "late_min_ps", "late_mean_ps", "late_max_ps",
                   "budget_reference_ps")


def fail(message):
    sys.exit(f"view_figures: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: cannot read '{text}' as a number")


def interface_of(port, where="the views"):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    fail(f"{where}: cannot tell the interface of port {port}")


# Liberty

class Group:
    def __init__(self, kind, args, locate, offset):
        self.kind = kind
        self.args = args
        self.locate = locate
        self.offset = offset
        self.simple = {}
        self.complex = {}
        self.groups = []

    @property
    def where(self):
        return self.locate(self.offset)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)')


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", "\n", text)
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if text[position:match.start()].strip():
            break
        position = match.end()
        string, mark, word = match.groups()
        tokens.append(("string", string, match.start()) if string is not None else
                      ("mark", mark, match.start()) if mark else ("word", word, match.start()))
    newlines = [match.start() for match in re.finditer("\n", text)]

    def locate(offset):
        return f"{path}:{bisect.bisect_left(newlines, offset) + 1}"

    if text[position:].strip():
        fail(f"{locate(position)}: cannot read '{text[position:].strip()[:40]}'")

    def where(index):
        return locate(tokens[index][2] if index < len(tokens) else len(text))

    root = Group("file", [], locate, 0)
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value, _ = tokens[index]
        if kind == "mark" and value == "}":
            if len(stack) == 1:
                fail(f"{where(index)}: unmatched '}}'")
            stack.pop()
            index += 1
            continue
        if kind == "mark" and value == ";":
            index += 1
            continue
        if kind == "mark" or index + 1 >= len(tokens):
            fail(f"{where(index)}: unexpected '{value}'")
        follower = tokens[index + 1]
        if follower[1] == ":" and follower[0] == "mark":
            if index + 2 >= len(tokens) or tokens[index + 2][0] == "mark":
                fail(f"{where(index)}: attribute {value} has no value")
            stack[-1].simple[value] = tokens[index + 2][1]
            index += 3
            continue
        if follower[1] == "(" and follower[0] == "mark":
            args = []
            cursor = index + 2
            while cursor < len(tokens) and tokens[cursor][:2] != ("mark", ")"):
                if tokens[cursor][0] != "mark":
                    args.append(tokens[cursor][1])
                elif tokens[cursor][1] != ",":
                    fail(f"{where(cursor)}: unexpected '{tokens[cursor][1]}' in the arguments of {value}")
                cursor += 1
            if cursor >= len(tokens):
                fail(f"{where(index)}: {value} is not closed")
            cursor += 1
            if cursor < len(tokens) and tokens[cursor][1] == "{" and tokens[cursor][0] == "mark":
                group = Group(value, args, locate, tokens[index][2])
                stack[-1].groups.append(group)
                stack.append(group)
                cursor += 1
            else:
                stack[-1].complex[value] = args
            index = cursor
            continue
        fail(f"{where(index)}: cannot read '{value}'")
    if len(stack) != 1:
        fail(f"{path}: group {stack[-1].kind} from {stack[-1].where} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries, expected one")
    return libraries[0]


def table_value(library, table, point, where):
    """The table at point {variable: value}, interpolated linearly between its entries."""
    values = [number(value, where) for row in table.complex.get("values", []) for value in row.split(",")]
    if not values:
        fail(f"{where}: {table.kind} has no values")
    name = table.args[0] if table.args else ""
    if name == "scalar":
        return values[0]
    if not hasattr(library, "templates"):
        library.templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    templates = library.templates
    if name not in templates:
        fail(f"{where}: {table.kind} names the unknown template '{name}'")
    template = templates[name]
    axes = []
    for order in (1, 2, 3):
        variable = template.simple.get(f"variable_{order}")
        if variable is None:
            break
        index = table.complex.get(f"index_{order}") or template.complex.get(f"index_{order}")
        if not index:
            fail(f"{where}: template {name} has no index_{order}")
        if variable not in point:
            fail(f"{where}: no operating point for the table variable {variable}")
        axes.append(([number(value, where) for value in ",".join(index).split(",")], point[variable]))
    size = 1
    for index, _ in axes:
        size *= len(index)
    if size != len(values):
        fail(f"{where}: {table.kind} has {len(values)} values for a {'x'.join(str(len(a[0])) for a in axes)} table")

    # A point outside the table is extrapolated from its two nearest entries, as timing tools do.
    def weights(index, at):
        if len(index) == 1:
            return [(0, 1.0)]
        position = 0
        while position < len(index) - 2 and at > index[position + 1]:
            position += 1
        low, high = index[position], index[position + 1]
        if high <= low:
            fail(f"{where}: the index of {table.kind} does not rise")
        share = (at - low) / (high - low)
        return [(position, 1.0 - share), (position + 1, share)]

    result = 0.0
    stride = [1] * len(axes)
    for order in range(len(axes) - 2, -1, -1):
        stride[order] = stride[order + 1] * len(axes[order + 1][0])
    combinations = [(0, 1.0)]
    for order, (index, at) in enumerate(axes):
        combinations = [(offset + position * stride[order], weight * share)
                        for offset, weight in combinations for position, share in weights(index, at)]
    for offset, weight in combinations:
        result += weight * values[offset]
    return result


def model_pins(library, path):
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, expected one")
    pins = {}
    for pin in cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
        if not pin.args:
            fail(f"{pin.where}: pin without a name")
        pins[pin.args[0]] = pin
    if not pins:
        fail(f"{path} has no pins")
    power = set()
    pending = [cells[0]]
    while pending:
        group = pending.pop()
        power.update(child.kind for child in group.groups if "power" in child.kind and child.kind != "pg_pin")
        power.update(name for name in group.simple if "power" in name)
        pending += group.groups
    return pins, sorted(power)


def arcs_of(library, pin, slews, load):
    """{(timing_type, related_pin, early): {"rise": value, "fall": value}} of one pin, with slews
    {input: {edge: transition}} at the data inputs and ideal clock pins."""
    arcs = {}
    # A timing tool counts an output pin's own capacitance into its load.
    own = 0.0
    if pin.simple.get("direction") == "output":
        if "capacitance" not in pin.simple:
            fail(f"{pin.where}: output pin {pin.args[0]} has no capacitance")
        own = number(pin.simple["capacitance"], pin.where)
    for timing in pin.children("timing"):
        kind = timing.simple.get("timing_type", "combinational")
        related = timing.simple.get("related_pin", "")
        # The model gives early times in the group with an sdf_cond and late ones in the other.
        early = "sdf_cond" in timing.simple
        key = (kind, related, early)
        if key in arcs:
            fail(f"{timing.where}: a second {kind} group of pin {pin.args[0]} against {related or 'no pin'}")
        values = {}
        for table in timing.groups:
            edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise",
                    "cell_fall": "fall"}.get(table.kind)
            if edge is None:
                continue
            if kind == "combinational":
                if related not in slews or timing.simple.get("timing_sense") != "positive_unate":
                    fail(f"{timing.where}: a combinational arc of pin {pin.args[0]} from {related or 'no pin'}, "
                         "expected a positive one from a data input")
                point = {"input_net_transition": slews[related][edge], "total_output_net_capacitance": load + own}
            else:
                data = slews.get(pin.args[0], {}).get(edge, 0.0)
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": data,
                         "input_net_transition": 0.0, "total_output_net_capacitance": load + own}
            values[edge] = table_value(library, table, point, table.where)
        if set(values) != {"rise", "fall"}:
            fail(f"{timing.where}: {kind} group of pin {pin.args[0]} lacks a rise or a fall table")
        arcs[key] = values
    return arcs


def read_driver(path, cell_name, pin_name):
    """A function from load to {edge: (delay, transition)} of the budgets' driving cell, from an ideal input."""
    library = parse_liberty(path)
    check_units(library, path)
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells {cell_name}, expected one")
    pins = [pin for pin in cells[0].children("pin") if pin.args and pin.args[0] == pin_name]
    timings = pins[0].children("timing") if pins else []
    if len(timings) != 1:
        fail(f"{path}: pin {pin_name} of {cell_name} has {len(timings)} timing groups, expected one")
    tables = {table.kind: table for table in timings[0].groups}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        if kind not in tables:
            fail(f"{timings[0].where}: {cell_name} has no {kind} table")

    def drive(load):
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        return {edge: (table_value(library, tables[f"cell_{edge}"], point, tables[f"cell_{edge}"].where),
                       table_value(library, tables[f"{edge}_transition"], point, tables[f"{edge}_transition"].where))
                for edge in ("rise", "fall")}
    return drive


def check_units(library, path):
    if library.simple.get("time_unit") != "1ps":
        fail(f"{path}: time unit {library.simple.get('time_unit')}, expected 1ps")
    unit = library.complex.get("capacitive_load_unit", [])
    if [item.lower() for item in unit] != ["1", "ff"]:
        fail(f"{path}: capacitive load unit {unit}, expected 1 fF")


# constraints

def merge(*items):
    return " ".join("{" + item + "}" for item in items)


def read_constraints(path, ports):
    """Budgets, exceptions and clocks of a mode's SDC, from a Tcl interpreter with the SDC commands recorded."""
    text = read_text(path)
    found = {"input": {}, "output": {}, "max_delay": {}, "false_hold": set(), "case": {}, "period": {},
             "uncertainty": {}, "derate": {"early": 1.0, "late": 1.0}}
    tcl = tkinter.Tcl()

    def options(args, flags, valued):
        settings = {}
        rest = []
        args = list(args)
        while args:
            word = args.pop(0)
            if word in flags:
                settings[word] = True
            elif word in valued:
                if not args:
                    raise ValueError(f"{word} has no value")
                settings[word] = args.pop(0)
            elif word.startswith("-") and not re.match(r"-?[\d.]+$", word):
                raise ValueError(f"unknown option {word}")
            else:
                rest.append(word)
        return settings, rest

    def objects(word):
        return list(tcl.splitlist(word))

    def get_ports(*patterns):
        names = []
        for pattern in patterns:
            for item in tcl.splitlist(pattern):
                expression = re.compile("".join(".*" if character == "*" else "." if character == "?" else
                                                re.escape(character) for character in item) + "$")
                matched = [port for port in ports if expression.match(port)]
                if not matched:
                    raise ValueError(f"get_ports {item} matches no port")
                names += matched
        return merge(*names)

    def port_delay(side):
        def command(*args):
            settings, rest = options(args, ("-max", "-min"), ("-clock",))
            if "-clock" not in settings or len(rest) != 2:
                raise ValueError(f"set_{side}_delay {' '.join(args)}: expected -clock, a value and ports")
            value = float(rest[0])
            for port in objects(rest[1]):
                budget = found[side].setdefault(port, {"clock": settings["-clock"]})
                if budget["clock"] != settings["-clock"]:
                    raise ValueError(f"{port} has budgets on two clocks")
                for bound in ("-max", "-min"):
                    if bound in settings or ("-max" not in settings and "-min" not in settings):
                        budget[bound[1:]] = value
            return ""
        return command

    def create_clock(*args):
        settings, rest = options(args, (), ("-name", "-period"))
        found["period"][settings["-name"]] = float(settings["-period"])
        return ""

    def set_clock_uncertainty(*args):
        settings, rest = options(args, ("-setup", "-hold"), ())
        for check in ("setup", "hold"):
            if f"-{check}" in settings:
                found["uncertainty"][check] = float(rest[0])
        return ""

    def set_case_analysis(*args):
        for port in objects(args[1]):
            found["case"][port] = args[0]
        return ""

    def set_max_delay(*args):
        settings, rest = options(args, ("-ignore_clock_latency",), ("-from", "-to"))
        if settings.get("-from", "").startswith("clock:"):
            return ""
        for port in objects(settings.get("-from", "")):
            found["max_delay"][port] = float(rest[0])
        return ""

    def set_false_path(*args):
        settings, rest = options(args, ("-hold", "-setup"), ("-from", "-to"))
        if "-hold" in settings and not settings.get("-from", "").startswith("clock:"):
            found["false_hold"].update(objects(settings["-from"]))
        return ""

    def set_timing_derate(*args):
        settings, rest = options(args, ("-early", "-late", "-cell_delay", "-net_delay", "-cell_check"), ())
        if "-cell_delay" in settings and len(rest) == 1:
            for side in ("early", "late"):
                if f"-{side}" in settings:
                    found["derate"][side] = float(rest[0])
        return ""

    def set_driving_cell(*args):
        settings, rest = options(args, (), ("-lib_cell", "-pin"))
        if "-lib_cell" not in settings or "-pin" not in settings:
            raise ValueError("set_driving_cell without -lib_cell and -pin")
        found["driver"] = (settings["-lib_cell"], settings["-pin"])
        return ""

    def source(name):
        if not name.endswith("/sdc.tcl"):
            raise ValueError(f"source {name}: only the port budget procedures (sdc.tcl) may be sourced")
        return ""

    commands = {
        "get_ports": get_ports,
        "get_clocks": lambda *names: merge(*["clock:" + name for name in names]),
        "all_clocks": lambda: merge(*["clock:" + name for name in found["period"]]),
        "all_inputs": lambda: "",
        "all_outputs": lambda: "",
        "get_lib_cells": lambda *names: merge(*["cell:" + name for name in names]),
        "at_mean_arrival": lambda clock: merge("-clock", clock),
        "set_input_delay": port_delay("input"),
        "set_output_delay": port_delay("output"),
        "create_clock": create_clock,
        "set_clock_uncertainty": set_clock_uncertainty,
        "set_case_analysis": set_case_analysis,
        "set_max_delay": set_max_delay,
        "set_false_path": set_false_path,
        "set_timing_derate": set_timing_derate,
        "set_driving_cell": set_driving_cell,
        "set_load": lambda *args: "",
        "set_propagated_clock": lambda *args: "",
        "source": source,
    }
    # A Python error inside a command reaches Tcl without its message, so it is kept here.
    errors = []

    def recorded(command):
        def call(*args):
            try:
                return command(*args)
            except Exception as error:
                errors.append(str(error) or type(error).__name__)
                raise
        return call

    for name, command in commands.items():
        tcl.createcommand(name, recorded(command))
    tcl.eval("rename unknown {}; proc unknown {name args} { error \"unknown SDC command $name\" }")
    try:
        tcl.eval(text)
    except tkinter.TclError as error:
        context = tcl.eval("set ::errorInfo").strip().splitlines()
        fail(f"{path}: {errors[-1] if errors else error} ({' '.join(line.strip() for line in context[-2:])})")
    if not found["input"] and not found["output"]:
        fail(f"{path} sets no port budget")
    for check in ("setup", "hold"):
        if check not in found["uncertainty"]:
            fail(f"{path} sets no {check} uncertainty")
    if "driver" not in found:
        fail(f"{path} names no driving cell")
    return found


# clock arrivals

def read_arrivals(path):
    lines = read_text(path).splitlines()
    if not lines or tuple(lines[0].split()) != ARRIVAL_COLUMNS:
        fail(f"{path}: the header is not '{' '.join(ARRIVAL_COLUMNS)}'")
    arrivals = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(ARRIVAL_COLUMNS):
            fail(f"{path}:{line_number}: cannot read '{line.strip()}'")
        where = f"{path}:{line_number}"
        arrivals[fields[0]] = dict(zip(ARRIVAL_COLUMNS[2:], (number(value, where) for value in fields[2:])))
        arrivals[fields[0]]["pins"] = int(number(fields[1], where))
    for clock in CLOCKS:
        if clock not in arrivals:
            fail(f"{path} has no line for {clock}")
    return arrivals


# abstract

def read_lef(path):
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    section = None
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        where = f"{path}:{line_number}"
        if words[0] == "SIZE":
            size = (number(words[1], where), number(words[3], where))
        elif words[0] == "PIN":
            pin = pins[words[1]] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(number(value, where) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                obstructions[layer].append(box)
            else:
                fail(f"{where}: a shape outside a pin or obstruction")
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] in pins:
            section = None
    if size is None:
        fail(f"{path} gives no SIZE")
    for name, pin in pins.items():
        if not pin["shapes"] or not pin["direction"] or not pin["use"]:
            fail(f"{path}: pin {name} lacks a direction, a use or a shape")
    return size, pins, obstructions


def edge_of(box, size, name):
    left, bottom, right, top = box
    width, height = size
    sides = [side for side, touches in (("west", left == 0), ("east", abs(right - width) < 1e-6),
                                        ("south", bottom == 0), ("north", abs(top - height) < 1e-6)) if touches]
    if len(sides) != 1:
        fail(f"pin {name} lies on {' and '.join(sides) or 'no edge'} of the outline")
    return sides[0]


# netlist and cell directions

def read_cells(paths, sram_cell):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
        for order, start in enumerate(starts):
            body = text[start.end():starts[order + 1].start() if order + 1 < len(starts) else len(text)]
            if start.group(1) == sram_cell:
                kind = "sram"
            elif "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body):
                kind = "register"
            else:
                kind = "logic"
            directions = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                depth = 1
                own = []
                for piece in re.finditer(r"[^{}]+|[{}]", body[pin.end():]):
                    piece_text = piece.group(0)
                    if piece_text == "{":
                        depth += 1
                    elif piece_text == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    elif depth == 1:
                        own.append(piece_text)
                direction = re.search(r'direction\s*:\s*"?(\w+)', "".join(own))
                if direction:
                    directions[pin.group(1)] = direction.group(1)
            cells.setdefault(start.group(1), (kind, directions))
    if sram_cell not in cells:
        fail(f"no Liberty cell {sram_cell} among {' '.join(paths)}")
    return cells


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,:])|(\S)")


def read_netlist(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    buses = {}
    directions = {}
    instances = []
    for statement in text.split(";"):
        tokens = []
        for match in VERILOG_TOKEN.finditer(statement):
            escaped, name, constant, mark, other = match.groups()
            if other:
                fail(f"{path}: cannot read '{other}' in '{statement.strip()[:60]}'")
            tokens.append(("name", escaped or name) if escaped or name else ("constant", constant) if constant
                          else ("mark", mark))
        while tokens and tokens[0] == ("name", "endmodule"):
            tokens.pop(0)
        if not tokens:
            continue
        head = tokens[0][1]
        if head == "module":
            continue
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = tokens[1:]
            if rest and rest[0][1] == "[":
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, name in rest:
                if kind == "name":
                    if width:
                        buses[name] = width
                    if head != "wire":
                        directions[name] = head
            continue
        if head == "assign":
            fail(f"{path}: assign statements are not read: '{statement.strip()[:60]}'")
        instances.append((head, tokens))

    def bits(tokens, where):
        if tokens[0] == ("mark", "{"):
            inner, depth, part = [], 0, []
            for token in tokens[1:-1]:
                if token[1] == "{":
                    depth += 1
                if token[1] == "}":
                    depth -= 1
                if token == ("mark", ",") and depth == 0:
                    inner.append(part)
                    part = []
                else:
                    part.append(token)
            inner.append(part)
            return [bit for part in inner for bit in bits(part, where)]
        if tokens[0][0] == "constant":
            return [None]
        if len(tokens) == 4 and tokens[1][1] == "[":
            return [f"{tokens[0][1]}[{tokens[2][1]}]"]
        if len(tokens) == 1:
            name = tokens[0][1]
            if name in buses:
                high, low = buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        fail(f"{where}: cannot read the connection '{' '.join(token[1] for token in tokens)}'")

    netlist = {"instances": {}, "drivers": defaultdict(list), "loads": defaultdict(list), "ports": {},
               "idle_outputs": 0}
    for name, direction in directions.items():
        for bit in bits([("name", name)], path):
            netlist["ports"][bit] = direction
    for cell, tokens in instances:
        if len(tokens) < 4 or tokens[1][0] != "name" or tokens[2] != ("mark", "("):
            fail(f"{path}: cannot read the statement beginning '{' '.join(token[1] for token in tokens[:6])}'")
        instance = tokens[1][1]
        where = f"{path}: instance {instance}"
        if cell not in cells:
            fail(f"{where}: no Liberty cell {cell}")
        kind, pin_directions = cells[cell]
        pins = {"input": [], "output": []}
        connected = set()
        cursor = 3
        while cursor < len(tokens) - 1:
            if tokens[cursor] == ("mark", ","):
                cursor += 1
                continue
            if tokens[cursor] != ("mark", ".") or tokens[cursor + 2] != ("mark", "("):
                fail(f"{where}: cannot read its connections")
            pin = tokens[cursor + 1][1]
            depth = 0
            end = cursor + 2
            while True:
                if tokens[end][1] == "(":
                    depth += 1
                elif tokens[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connection = tokens[cursor + 3:end]
            cursor = end + 1
            if not connection:
                continue
            connected.add(pin)
            direction = pin_directions.get(pin)
            if direction not in ("input", "output"):
                fail(f"{where}: pin {pin} of {cell} has no input or output direction in the Liberty files")
            for bit in bits(connection, where):
                if bit is None:
                    continue
                pins[direction].append(bit)
                side = "drivers" if direction == "output" else "loads"
                netlist[side][bit].append((instance, pin))
        netlist["instances"][instance] = (cell, kind, pins)
        netlist["idle_outputs"] += sum(1 for pin, direction in pin_directions.items()
                                       if direction == "output" and pin not in connected)
    if not netlist["ports"]:
        fail(f"{path} declares no ports")
    return netlist


def cone_reaches_sram(netlist, port, forward):
    """Whether the logic between a port and its registers touches an SRAM pin."""
    seen = {port}
    queue = deque([port])
    while queue:
        net = queue.popleft()
        for instance, _ in netlist["loads" if forward else "drivers"].get(net, []):
            _, kind, pins = netlist["instances"][instance]
            if kind == "sram":
                return True
            if kind != "logic":
                continue
            for following in pins["output" if forward else "input"]:
                if following not in seen and following not in netlist["ports"]:
                    seen.add(following)
                    queue.append(following)
    return False


def srams_on_clock(netlist, clock):
    """SRAM instances whose pins the clock's tree reaches, through buffers and clock gates."""
    seen = {clock}
    queue = deque([clock])
    found = set()
    while queue:
        net = queue.popleft()
        for instance, _ in netlist["loads"].get(net, []):
            _, kind, pins = netlist["instances"][instance]
            if kind == "sram":
                found.add(instance)
            if kind in ("logic", "gate"):
                for following in pins["output"]:
                    if following not in seen:
                        seen.add(following)
                        queue.append(following)
    return found


# report

def bus_summary(ports):
    """Port names with bus bits folded into ranges, in a stable order."""
    buses = defaultdict(list)
    scalars = []
    for port in ports:
        match = re.match(r"(.+)\[(\d+)\]$", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            scalars.append(port)
    parts = []
    for name in sorted(set(scalars) | set(buses), key=lambda item: (item not in scalars, item)):
        if name in scalars:
            parts.append(f"``{name}``")
            continue
        indices = sorted(buses[name], reverse=True)
        runs = []
        for index in indices:
            if runs and runs[-1][1] == index + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts.append(", ".join(f"``{name}[{high}:{low}]``" if high != low else f"``{name}[{high}]``"
                               for high, low in runs))
    return ", ".join(parts)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}" if cell != "" else
                         f"   {'*' if column == 0 else ' '} -")
    return lines + [""]


def clock_checked(clock, port):
    if clock not in CLOCKS:
        fail(f"pin {port} is timed on {clock}, which is none of {', '.join(CLOCKS)}")
    return clock


def expected_groups(port, direction, arcs, constraints, netlist, where):
    """The timing groups that a port must have, and its clock."""
    # A budgeted input has a setup and a hold (the setup alone where its hold is cut) against the
    # clock of its budget, and an output an early and a late clock-to-output. An input held by a
    # maximum delay alone has one setup, and only such an input has combinational arcs.
    unbudgeted = [name for name in constraints["max_delay"] if name not in constraints["input"]]
    if port in constraints["case"] or (direction == "input" and not netlist["loads"].get(port)):
        return set(), ""
    if direction == "input" and port in constraints["input"]:
        clock = clock_checked(constraints["input"][port]["clock"], port)
        if port in constraints["false_hold"]:
            return {("setup_rising", clock, False)}, clock
        return {("setup_rising", clock, False), ("hold_rising", clock, False)}, clock
    if direction == "input" and port in unbudgeted:
        setups = [key for key in arcs if key[0] == "setup_rising" and key[1] in CLOCKS]
        if len(setups) != 1:
            fail(f"{where}: pin {port} has {len(setups)} setup groups, expected one")
        return set(setups), setups[0][1]
    if direction == "output" and port in constraints["output"]:
        clock = clock_checked(constraints["output"][port]["clock"], port)
        combinational = {key for key in arcs if key[0] == "combinational" and key[1] in unbudgeted}
        return {("rising_edge", clock, False), ("rising_edge", clock, True)} | combinational, clock
    fail(f"the constraints give pin {port} ({direction}) no budget, maximum delay or constant")



def read_figures(path, drive, load, constraints, netlist):
    library = parse_liberty(path)
    check_units(library, path)
    pins, power = model_pins(library, path)

    # the budgets' driver on every data input
    drives = {}
    for port, pin in pins.items():
        if pin.simple.get("direction") == "input" and port not in CLOCKS:
            capacitance = {edge: number(pin.simple.get(f"{edge}_capacitance", pin.simple.get("capacitance", "")),
                                        f"{pin.where}: capacitance of {port}") for edge in ("rise", "fall")}
            drives[port] = {edge: drive(capacitance[edge])[edge] for edge in ("rise", "fall")}
    slews = {port: {edge: values[1] for edge, values in driven.items()} for port, driven in drives.items()}

    figures = {}
    clocks = {}
    for port in pins:
        if port in CLOCKS:
            if pins[port].simple.get("clock") != "true":
                fail(f"{path}: {port} is not a clock pin")
            continue
        interface_of(port, path)
        arcs = arcs_of(library, pins[port], slews, load)
        # Hold is read at both the driver's transition and an ideal one, and the larger requirement kept.
        ideal = arcs_of(library, pins[port], {name: {"rise": 0.0, "fall": 0.0} for name in slews}, load)
        for key in arcs:
            if key[0] == "hold_rising":
                arcs[key] = {edge: max(arcs[key][edge], ideal[key][edge]) for edge in arcs[key]}
        expected, clocks[port] = expected_groups(port, pins[port].simple.get("direction"), arcs, constraints,
                                                 netlist, path)
        missing = expected - set(arcs)
        if missing:
            fail(f"{path}: pin {port} has no " + ", ".join(f"{kind}{' early' if early else ''} group against {related}"
                                                          for kind, related, early in sorted(missing)))
        extra = set(arcs) - expected
        if extra:
            fail(f"{path}: pin {port} has unexpected " +
                 ", ".join(f"{kind} against {related or 'no pin'}" for kind, related, _ in sorted(extra)))
        late = arcs.get(("rising_edge", clocks[port], False))
        early = arcs.get(("rising_edge", clocks[port], True))
        if late and early and min(early.values()) > max(late.values()):
            fail(f"{path}: pin {port} has an early clock-to-output above its late one")
        figures[port] = arcs
    directions = {port: pin.simple.get("direction") for port, pin in pins.items()}
    condition = {name: number(library.simple.get(name, ""), f"{path}: {name}")
                 for name in ("nom_voltage", "nom_temperature")}
    return {"figures": figures, "clocks": clocks, "directions": directions, "drives": drives, "power": power,
            "name": library.args[0] if library.args else "", "condition": condition}


def read_checks(paths):
    """{(mode, corner): (setup, hold)} of the hand-off constraints read in a plain timing session."""
    checks = {}
    for path in paths:
        match = re.match(r"(\w+)_(ss|tt|ff)\.txt$", os.path.basename(path))
        if not match:
            fail(f"{path}: expected a name MODE_CORNER.txt")
        values = {}
        for line_number, line in enumerate(read_text(path).splitlines(), 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{line_number}: cannot read '{line.strip()}'")
            values[fields[0]] = number(fields[1], f"{path}:{line_number}")
        if set(values) != {"setup_wns_ps", "hold_wns_ps"}:
            fail(f"{path} does not give exactly setup_wns_ps and hold_wns_ps")
        checks[(match.group(1), match.group(2).upper())] = (values["setup_wns_ps"], values["hold_wns_ps"])
    return checks


# sections

def positions(members):
    """Where a group's pins lie along the edge: each pin of a small group, else its clusters."""
    members = sorted(members, key=lambda member: member[1])
    if len(members) <= 3:
        return ", ".join(f"{along:.1f} (``{name}``)" for name, along in members)
    clusters = [[members[0][1]]]
    for _, along in members[1:]:
        if along - clusters[-1][-1] > 10.0:
            clusters.append([])
        clusters[-1].append(along)
    if len(clusters) > 3:
        return f"{members[0][1]:.1f} to {members[-1][1]:.1f}, spread"
    return ", ".join(f"{cluster[0]:.1f}" + (f" to {cluster[-1]:.1f}" if len(cluster) > 1 else "")
                     + (f" ({len(cluster)})" if len(clusters) > 1 else "") for cluster in clusters)


def pin_section(size, lef_pins, run):
    order = {"west": 0, "east": 1, "south": 2, "north": 3}
    by_edge = defaultdict(lambda: defaultdict(list))
    shapes = set()
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        edges = {edge_of(box, size, name) for _, box in pin["shapes"]}
        if len(layers) != 1 or len(edges) != 1:
            fail(f"pin {name} has shapes on {len(layers)} layers and {len(edges)} edges, expected one of each")
        edge = edges.pop()
        layer = layers.pop()
        box = pin["shapes"][0][1]
        shapes.add((layer, (round(box[2] - box[0], 4), round(box[3] - box[1], 4))))
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        by_edge[(edge, layer)][interface_of(name) if name not in CLOCKS else "clocks"].append((name, along))
    rows = []
    totals = defaultdict(int)
    for (edge, layer), groups in sorted(by_edge.items(), key=lambda item: order[item[0][0]]):
        for group, members in sorted(groups.items(), key=lambda item: min(along for _, along in item[1])):
            rows.append([edge, layer, group, bus_summary([name for name, _ in members]), str(len(members)),
                         positions(members)])
            totals[edge] += len(members)
    lines = list_table(f"Signal pins of the abstract, {run} (position in um along the edge from the south-west "
                       "corner)", ["edge", "layer", "interface", "ports", "pins", "position"], rows,
                       [8, 6, 12, 44, 6, 12])
    counts = [f"{count} on the {edge}" for edge, count in sorted(totals.items(), key=lambda item: order[item[0]])]
    shape_text = " and ".join(f"{width:g} x {height:g} um on {layer}" for layer, (width, height) in sorted(shapes))
    lines += [f"The outline is {size[0]:g} x {size[1]:g} um. Of the {sum(totals.values())} signal pins, "
              + ", ".join(counts[:-1]) + f" and {counts[-1]}. Each is a rectangle at the die edge, "
              f"{shape_text} (width x height).", ""]
    return lines


def supply_section(size, lef_pins, obstructions, run):
    rows = []
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] == "SIGNAL":
            continue
        boxes = sorted(box for _, box in pin["shapes"])
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        centres = sorted(((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2) for box in boxes)
        widths = {round((box[2] - box[0]) if vertical else (box[3] - box[1]), 4) for box in boxes}
        pitches = {round(high - low, 4) for low, high in zip(centres, centres[1:])}
        extent = (min(box[1] for box in boxes), max(box[3] for box in boxes)) if vertical else \
            (min(box[0] for box in boxes), max(box[2] for box in boxes))
        rows.append([f"``{name}``", pin["use"].lower(), ", ".join(sorted({layer for layer, _ in pin["shapes"]})),
                     str(len(boxes)), "vertical" if vertical else "horizontal",
                     " and ".join(f"{width:g}" for width in sorted(widths)),
                     " and ".join(f"{pitch:g}" for pitch in sorted(pitches)),
                     f"{centres[0]:g} to {centres[-1]:g}", f"{extent[0]:g} to {extent[1]:g}"])
    if not rows:
        fail("the abstract has no supply pins")
    lines = list_table(f"Supply pins of the abstract, {run} (um)",
                       ["net", "use", "layer", "straps", "direction", "width", "pitch", "centres", "extent"], rows)
    full = [layer for layer, boxes in obstructions.items()
            if any(box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] - 1e-6 and box[3] >= size[1] - 1e-6
                   for box in boxes)]
    partial = [layer for layer in obstructions if layer not in full]
    text = (f"The abstract obstructs {', '.join(full)} over the whole outline" if full else
            "The abstract obstructs no layer over the whole outline")
    return lines + [text + (f", and {', '.join(partial)} in part." if partial else "."), ""]


def timing_section(models, arrivals, constraints, touches, corners, arguments):
    period = constraints["period"]
    early_derate = constraints["derate"]["early"]
    late_derate = constraints["derate"]["late"]
    setup_uncertainty = constraints["uncertainty"]["setup"]
    hold_uncertainty = constraints["uncertainty"]["hold"]
    driver = constraints["driver"][0]
    first = models[corners[0]]
    lines = [f"Figures are read from the timing models with ideal clock pins, as the hand-off constraints have "
             f"them, and {arguments.load:g} fF on each output beside the pin's own capacitance. A setup is read at "
             f"the transition that the budgets' driver ({driver}) gives into the pin's capacitance, and a hold at "
             "that transition or an ideal one, whichever asks more. Each figure is the larger of rise and fall and "
             "the worst over the ports of its row. A margin counts the budget from the corner's budget reference "
             "(in the clock arrival table) and takes off the constraints' clock uncertainty "
             f"({setup_uncertainty:g} ps setup, {hold_uncertainty:g} ps hold), which the models leave out. A setup "
             "margin also takes off the driver's delay into the whole pin capacitance, and a hold margin counts "
             "no driver delay, so both are bounds, which flat timing of the hand-off constraints meets or betters. "
             "The setup and hold figures already contain the block's derates. The clock-to-output delays "
             "and the driver's delay are nominal, since a timing tool derates a cell's delays itself, so the "
             f"margins apply the constraints' cell derates to them ({early_derate:g} early, {late_derate:g} late).",
             ""]
    example = None
    tables = []
    for interface, _ in INTERFACES:
        groups = defaultdict(list)
        for port in sorted(first["figures"]):
            if interface_of(port) != interface:
                continue
            direction = first["directions"][port]
            clock = first["clocks"][port]
            budget = constraints["input" if direction == "input" else "output"].get(port, {}) if clock else {}
            key = (direction, clock, budget.get("max"), budget.get("min"), constraints["max_delay"].get(port),
                   constraints["case"].get(port), touches[port])
            groups[key].append(port)
        if not groups:
            continue
        rows = []
        for key, group in sorted(groups.items(), key=lambda item: (item[0][0] != "input", item[1][0])):
            direction, clock, high, low, max_delay, constant, touched = key
            names = bus_summary(group)
            if constant is not None:
                rows.append([names, "", f"held at {constant}", "no timing in the model"] + [""] * len(corners))
                continue
            if not clock:
                rows.append([names, "", "", "not read by the block, no timing in the model"] + [""] * len(corners))
                continue
            budget = f"{high:g} / {low:g}" if high is not None else f"maximum delay {max_delay:g} from the pin"
            mark = " (estimate)" if touched else ""
            if direction == "input":
                checks = (("setup", ("setup_rising", clock, False)), ("hold", ("hold_rising", clock, False)))
            else:
                checks = (("clock-to-output, max", ("rising_edge", clock, False)),
                          ("clock-to-output, min", ("rising_edge", clock, True)))
            for label, arc in checks:
                if arc not in first["figures"][group[0]]:
                    continue
                cells = []
                for corner in corners:
                    model = models[corner]
                    reference = arrivals[corner][clock]["budget_reference_ps"]
                    values = []
                    for port in group:
                        figure = model["figures"][port][arc]
                        if label == "clock-to-output, min":
                            value = min(figure.values())
                            margin = value * early_derate - (reference - low + hold_uncertainty)
                        elif label == "clock-to-output, max":
                            value = max(figure.values())
                            margin = period[clock] - high + reference - setup_uncertainty - value * late_derate
                        else:
                            value = max(figure.values())
                            delay = {edge: model["drives"][port][edge][0] for edge in ("rise", "fall")}
                            if label == "setup":
                                margin = min(period[clock] - (high or 0) - reference - setup_uncertainty
                                             - figure[edge] - delay[edge] * late_derate for edge in figure)
                            else:
                                margin = (low or 0) + reference - hold_uncertainty - value
                        values.append((value, margin, port))
                    value = max(item[0] for item in values) if label != "clock-to-output, min" else \
                        min(item[0] for item in values)
                    margin, worst = min((item[1], item[2]) for item in values)
                    if high is None:
                        cells.append(f"{value:.1f}")
                        continue
                    if label == "setup" and example is None and corner == corners[0]:
                        example = (interface, corner, worst, model, reference, clock, high, margin)
                    cells.append(f"{value:.1f} ({margin:+.1f})")
                rows.append([names, f"``{clock}``", budget, label + mark] + cells)
            related_pins = {arc[1] for port in group for arc in first["figures"][port] if arc[0] == "combinational"}
            for related in sorted(related_pins):
                arc = ("combinational", related, False)
                ends = [port for port in group if arc in first["figures"][port]]
                cells = [f"{max(max(models[corner]['figures'][port][arc].values()) for port in ends):.1f}"
                         for corner in corners]
                label = f"from ``{related}``" + (f" to {bus_summary(ends)}" if ends != group else "") + ", max"
                rows.append([names, "", "", label + mark] + cells)

        # each group's ports, clock and budget once
        for row, above in zip(rows[::-1], rows[-2::-1]):
            if row[0] == above[0]:
                row[:3] = ["", "", row[2] if row[2] != above[2] else ""]
        tables += list_table(f"{interface[0].upper() + interface[1:]}, {arguments.run} (ps, margin in parentheses)",
                             ["ports", "clock", "budget max / min", "figure"] + corners, rows)
    if example:
        interface, corner, port, model, reference, clock, high, margin = example
        figure = model["figures"][port][("setup_rising", clock, False)]
        edge = min(figure, key=lambda edge: period[clock] - figure[edge] - model["drives"][port][edge][0] * late_derate)
        delay, slew = model["drives"][port][edge]
        total = figure[edge] + delay * late_derate + reference + setup_uncertainty
        relation = f"lies {margin:.1f} ps inside" if margin >= 0 else f"exceeds by {-margin:.1f} ps"
        lines += [f"For example, the tightest {interface} setup at {corner} is that of ``{port}``, {edge} edge. The "
                  f"driver takes {delay:.1f} ps into the pin ({delay * late_derate:.1f} ps derated) with a "
                  f"{slew:.1f} ps transition, at which the model asks for {figure[edge]:.1f} ps of setup. Then "
                  f"{figure[edge]:.1f} + {delay * late_derate:.1f} + {reference:.1f} + {setup_uncertainty:g} = "
                  f"{total:.1f} ps {relation} {period[clock]:g} - {high:g} = {period[clock] - high:.1f} ps.", ""]
    if any(touches.values()):
        lines += ["Rows marked as estimates have a path through an SRAM pin, whose timing comes from its typical "
                  "view at every corner.", ""]
    else:
        lines += ["No port's path passes through an SRAM pin (traced in the netlist), so no port figure rests on "
                  "the SRAM's typical view.", ""]
    return lines + tables


def arrival_section(arrivals, sram_clock, corners, run):
    rows = []
    for clock in CLOCKS:
        mark = " (estimate)" if sram_clock[clock] else ""
        for corner in corners:
            arrival = arrivals[corner][clock]
            rows.append([f"``{clock}``", corner, str(arrival["pins"]), f"{arrival['budget_reference_ps']:.1f}"]
                        + [f"{arrival[column]:.1f}{mark}"
                           for column in ("early_mean_ps", "late_min_ps", "late_mean_ps", "late_max_ps")])
    lines = list_table(f"Clock arrival at the block's clock pins, {run} (ps from the clock port)",
                       ["clock", "corner", "pins", "budget reference", "early mean", "late min", "late mean",
                        "late max"], rows)
    for clock, count in sram_clock.items():
        if count:
            lines += [f"The ``{clock}`` tree reaches {count} SRAM clock pins (traced in the netlist). Its early and "
                      "late figures count them and are estimates, because the SRAM has a typical view only. The "
                      "budget reference counts registers alone.", ""]
    return lines


def corner_section(models, corners, libraries):
    rows = []
    for corner in corners:
        condition = models[corner]["condition"]
        rows.append([corner, f"``{os.path.basename(libraries[corner])}``", f"``{models[corner]['name']}``",
                     f"{condition['nom_voltage']:g} V", f"{condition['nom_temperature']:g} C"])
    return list_table("Timing models", ["corner", "file", "library", "voltage", "temperature"], rows)


def check_section(checks, corners, netlist, run):
    modes = sorted({mode for mode, _ in checks}, key=lambda mode: (mode != "func", mode))
    rows = []
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in checks:
                fail(f"no check of mode {mode} at {corner}")
            setup, hold = checks[(mode, corner)]
            rows.append([mode, corner, f"{setup:+.1f}", f"{hold:+.1f}"])
    lines = list_table(f"Hand-off constraints read with the routed netlist and SPEF, {run} (worst slack, ps)",
                       ["mode", "corner", "setup", "hold"], rows)
    unloaded = sum(len(netlist["drivers"][net]) for net in netlist["drivers"]
                   if not netlist["loads"].get(net) and net not in netlist["ports"])
    idle = unloaded + netlist["idle_outputs"]
    if idle:
        lines += [f"The netlist has {idle} cell outputs that drive nothing ({netlist['idle_outputs']} left "
                  f"unconnected and {unloaded} on nets without a load). They have no parasitics, so a timing "
                  "session counts them as unannotated drivers.", ""]
    return lines


def corner_argument(items, option):
    files = {}
    for item in items:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            fail(f"{option} {item}: expected CORNER=FILE with CORNER one of {', '.join(CORNERS)}")
        files[corner] = path
    for corner in ("SS", "FF"):
        if corner not in files:
            fail(f"{option} has no {corner} file")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE, the hand-off timing models")
    parser.add_argument("--arrivals", nargs="+", required=True, help="CORNER=FILE, clock_arrival.txt of each corner")
    parser.add_argument("--checks", nargs="+", required=True, help="check/MODE_CORNER.txt of the hand-off folder")
    parser.add_argument("--sdc", required=True, help="the functional constraints, for the port budgets")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the cell and SRAM Liberty files of one corner")
    parser.add_argument("--sram-cell", default="fakeram7_256x34")
    parser.add_argument("--driver", nargs="+", required=True,
                        help="CORNER=FILE, the cell library that holds the constraints' driving cell")
    parser.add_argument("--load", type=float, default=4.0, help="output load, fF")
    parser.add_argument("--run", required=True, help="the run whose views these are")
    parser.add_argument("--target", required=True, help="make target named in the first line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    libraries = corner_argument(arguments.lib, "--lib")
    arrival_files = corner_argument(arguments.arrivals, "--arrivals")
    if set(arrival_files) != set(libraries):
        fail("--lib and --arrivals name different corners")
    corners = [corner for corner in CORNERS if corner in libraries]

    # views and constraints
    arrivals = {corner: read_arrivals(arrival_files[corner]) for corner in corners}
    checks = read_checks(arguments.checks)
    size, lef_pins, obstructions = read_lef(arguments.lef)
    netlist = read_netlist(arguments.netlist, read_cells(arguments.cells, arguments.sram_cell))
    ports = sorted(netlist["ports"])
    constraints = read_constraints(arguments.sdc, ports)
    driver_files = corner_argument(arguments.driver, "--driver")
    if set(driver_files) != set(libraries):
        fail("--lib and --driver name different corners")
    models = {corner: read_figures(libraries[corner], read_driver(driver_files[corner], *constraints["driver"]),
                                   arguments.load, constraints, netlist) for corner in corners}

    # one set of ports everywhere
    for corner in corners:
        if sorted(models[corner]["directions"]) != ports:
            difference = sorted(set(models[corner]["directions"]) ^ set(ports))
            fail(f"the {corner} model's pins differ from the netlist's ports: {' '.join(difference[:6])}")
    signal_pins = sorted(name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL")
    if signal_pins != ports:
        fail(f"the abstract's signal pins differ from the netlist's ports: "
             f"{' '.join(sorted(set(signal_pins) ^ set(ports))[:6])}")

    # SRAM paths
    touches = {port: cone_reaches_sram(netlist, port, netlist["ports"][port] == "input")
               for port in ports if port not in CLOCKS}
    sram_clock = {clock: len(srams_on_clock(netlist, clock)) for clock in CLOCKS}

    lines = [f".. Written by make {arguments.target} (scripts/view_figures.py) from the views of the {arguments.run}."
             " Do not edit.", ""]
    power = sorted({name for corner in corners for name in models[corner]["power"]})
    sections = (
        ("pins", pin_section(size, lef_pins, arguments.run)),
        ("supplies", supply_section(size, lef_pins, obstructions, arguments.run)),
        ("timing", timing_section(models, arrivals, constraints, touches, corners, arguments)),
        ("insertion", arrival_section(arrivals, sram_clock, corners, arguments.run)),
        ("corners", corner_section(models, corners, libraries)),
        ("checks", check_section(checks, corners, netlist, arguments.run)),
        ("power", ["The timing models carry power data (" + ", ".join(power) + ")." if power else
                   "The timing models carry no leakage or internal power.", ""]),
    )
    for name, section in sections:
        lines += [f".. start {name}", ""] + section + [f".. end {name}", ""]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"view_figures: {arguments.output}, {len(touches)} ports at {', '.join(corners)}, "
          f"{sum(touches.values())} on SRAM paths, SRAM clock pins on "
          + (", ".join(f"{clock} ({count})" for clock, count in sram_clock.items() if count) or "no clock"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
