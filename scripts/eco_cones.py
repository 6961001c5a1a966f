#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of changed registers, from a new netlist into a routed layout."""

import argparse
import collections
import gzip
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")


class PatchError(Exception):
    pass


# Liberty: pin directions and functions

def read_liberty(paths):
    cells = {}
    cell = pin = None
    depth = 0
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                stripped = line.strip()
                if depth == 1:
                    match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                    if match:
                        cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False})
                elif depth == 2 and cell is not None:
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                    if match:
                        pin = match.group(1)
                    if re.match(r"(ff|latch|statetable)\s*\(", stripped):
                        cell["sequential"] = True
                elif depth == 3 and cell is not None and pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell["functions"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
    return cells


def direction(cell, pin):
    if cell is None:
        return None
    return cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))


def compile_function(text):
    """A Liberty function as a callable of a dict of pin values (bit vectors)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: ~inner(values) & MASK
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise PatchError(f"cannot read function '{text}'")
        elif token == "0":
            node = lambda values: 0
        elif token == "1":
            node = lambda values: MASK
        elif re.match(r"[A-Za-z_]", token):
            node = lambda values, name=token: values[name]
        else:
            raise PatchError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: ~inner(values) & MASK)(node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            node = (lambda left, right: lambda values: left(values) ^ right(values))(node, right)
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            node = (lambda left, right: lambda values: left(values) & right(values))(node, right)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            right = conjunction()
            node = (lambda left, right: lambda values: left(values) | right(values))(node, right)
        return node

    result = disjunction()
    if position != len(tokens):
        raise PatchError(f"cannot read function '{text}'")
    return result


# structural Verilog

def verilog_name(token):
    """A Verilog identifier in the layout's form: escaped names get escaped brackets."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.cells = {}          # name -> (master, {pin: net})

    def drivers(self, library):
        driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if direction(library[master], pin) == "output":
                    driver[net] = (name, pin)
        return driver

    def loads(self, library):
        loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if direction(library[master], pin) != "output":
                    loads[net].append((name, pin))
        return loads


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    netlist = Netlist()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.DOTALL)
            names = [verilog_name(item.strip()) for item in match.group(4).split(",")]
            bits = []
            for name in names:
                if match.group(2) is None:
                    bits.append(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            (netlist.inputs if word == "input" else netlist.outputs).extend(bits)
            continue
        if word in ("wire", "assign", "supply0", "supply1"):
            if word == "assign":
                raise PatchError(f"{path}: assign statements are not read: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise PatchError(f"{path}: cannot read '{statement[:80]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [item.strip() for item in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit.startswith("1'b") or not bit:
                        raise PatchError(f"{path}: constant on {match.group(2)}/{pin}")
                    pins[f"{pin}[{index}]"] = verilog_name(bit)
            elif net:
                if net.startswith("1'b"):
                    raise PatchError(f"{path}: constant on {match.group(2)}/{pin}")
                pins[pin] = verilog_name(net)
        netlist.cells[verilog_name(match.group(2))] = (match.group(1), pins)
    return netlist


# the routed layout, from its DEF

class Layout:
    def __init__(self, path):
        self.cells = {}          # name -> (master, x, y)
        self.pins = {}           # (cell, pin) -> net
        self.nets = collections.defaultdict(list)   # net -> [(cell or PIN, pin)]
        section = None
        statement = ""
        with open(path) as text:
            for line in text:
                if line.startswith("COMPONENTS"):
                    section = "components"
                    continue
                if line.startswith("NETS"):
                    section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        self.cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                elif section == "nets":
                    stripped = line.strip()
                    if stripped.startswith("- "):
                        statement = stripped
                    elif statement and not stripped.startswith(("+", "NEW")):
                        statement += " " + stripped
                    else:
                        self.read_net(statement)
                        statement = ""
                    if statement.endswith(";"):
                        self.read_net(statement)
                        statement = ""
        if not self.cells or not self.nets:
            raise PatchError(f"{path}: no components or nets read")

    def read_net(self, statement):
        if not statement:
            return
        head = statement.split("+", 1)[0].rstrip(" ;")
        name = head[2:].split(None, 1)[0]
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            self.nets[name].append((cell, pin))
            if cell != "PIN":
                self.pins[(cell, pin)] = name


# simulation of both synthesized netlists from the same sources

def source_words(names, seed):
    draw = random.Random(seed)
    block = PATTERNS // 8
    words = {}
    for name in sorted(names):
        value = 0
        for index, ones in enumerate((1, 1, 2, 2, 4, 4, 6, 6)):
            part = draw.getrandbits(block)
            for _ in range(ones - 1):
                part = part & draw.getrandbits(block) if index % 2 else part | draw.getrandbits(block)
            value |= part << (index * block)
        words[name] = value & MASK
    return words


def is_source_cell(library, master):
    return library[master]["sequential"] or not library[master]["functions"]


def simulate(netlist, library, words):
    """Values of every net; register and macro outputs and input ports are sources."""
    values = {}
    for port in netlist.inputs:
        values[port] = words.get(port, 0)
    pending = collections.defaultdict(list)
    missing = {}
    ready = []
    functions = {}
    for name, (master, pins) in netlist.cells.items():
        if master not in library:
            raise PatchError(f"no Liberty cell {master}")
        cell = library[master]
        if is_source_cell(library, master):
            for pin, net in pins.items():
                if direction(cell, pin) == "output":
                    values[net] = words.get(f"{name}/{pin}", 0)
            continue
        inputs = [net for pin, net in pins.items() if direction(cell, pin) == "input"]
        functions[name] = cell
        missing[name] = len(inputs)
        for net in inputs:
            pending[net].append(name)
    for name, count in missing.items():
        if count == 0:
            ready.append(name)
    for net in list(values):
        for name in pending.get(net, []):
            missing[name] -= 1
            if missing[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        cell = functions[name]
        pin_values = {pin: values[net] for pin, net in pins.items() if direction(cell, pin) == "input"}
        for pin, function in cell["functions"].items():
            net = pins.get(pin)
            if net is None:
                continue
            values[net] = compile_cached(function)(pin_values)
            for reader in pending.get(net, []):
                missing[reader] -= 1
                if missing[reader] == 0:
                    ready.append(reader)
    stuck = [name for name, count in missing.items() if count > 0]
    if stuck:
        raise PatchError(f"{len(stuck)} cells not evaluated (a loop or an undriven net), such as {stuck[0]}")
    return values


_compiled = {}


def compile_cached(function):
    if function not in _compiled:
        _compiled[function] = compile_function(function)
    return _compiled[function]


def endpoints(netlist, library):
    """Inputs of registers, macros and clock gates by name, and output ports."""
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_source_cell(library, master):
            continue
        for pin, net in pins.items():
            if direction(library[master], pin) == "input":
                ends[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        ends[port] = port
    return ends


def source_names(netlist, library):
    names = set(netlist.inputs)
    for name, (master, pins) in netlist.cells.items():
        if is_source_cell(library, master):
            for pin in pins:
                if direction(library[master], pin) == "output":
                    names.add(f"{name}/{pin}")
    return names


# exact comparison of small cones, over every value of their sources

EXHAUSTIVE_SOURCES = 20


def cone_order(netlist, library, driver, net, limit):
    """Cells of a net's cone in evaluation order and its sources; None past the limit."""
    order = []
    sources = set()
    done = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in netlist.inputs or current not in driver:
            sources.add(current)
        else:
            cell, pin = driver[current]
            master, pins = netlist.cells[cell]
            if is_source_cell(library, master):
                sources.add(f"{cell}/{pin}")
            elif expanded:
                if cell not in done:
                    done.add(cell)
                    order.append(cell)
                continue
            elif cell not in done:
                stack.append((current, True))
                stack.extend((input_net, False) for input_pin, input_net in pins.items()
                             if direction(library[master], input_pin) == "input")
        if len(sources) > limit:
            return None, None
    return order, sources


def source_of(netlist, library, driver, net):
    if net in netlist.inputs or net not in driver:
        return net
    cell, pin = driver[net]
    return f"{cell}/{pin}" if is_source_cell(library, netlist.cells[cell][0]) else None


def exhaustive_value(netlist, library, driver, net, order, words, width):
    mask = (1 << width) - 1
    values = {}
    for cell in order:
        master, pins = netlist.cells[cell]
        cell_library = library[master]
        pin_values = {}
        for pin, input_net in pins.items():
            if direction(cell_library, pin) != "input":
                continue
            if input_net not in values:
                values[input_net] = words.get(source_of(netlist, library, driver, input_net), 0)
            pin_values[pin] = values[input_net]
        for pin, function in cell_library["functions"].items():
            if pin in pins:
                values[pins[pin]] = compile_cached(function)(pin_values) & mask
    if net not in values:
        values[net] = words.get(source_of(netlist, library, driver, net), 0)
    return values[net] & mask


def variable_words(names):
    width = 1 << max(len(names), 3)
    words = {}
    for index, name in enumerate(sorted(names)):
        period = 1 << index
        if period < 8:
            byte = {1: 0xAA, 2: 0xCC, 4: 0xF0}[period]
            words[name] = int.from_bytes(bytes([byte]) * (width // 8), "little")
        else:
            chunk = b"\x00" * (period // 8) + b"\xff" * (period // 8)
            words[name] = int.from_bytes(chunk * (width // (2 * period)), "little")
    return words, width


def differs_exactly(old, new, library, old_driver, new_driver, old_net, new_net):
    """True or False where both cones have few sources, None where they have too many."""
    old_order, old_sources = cone_order(old, library, old_driver, old_net, EXHAUSTIVE_SOURCES)
    if old_order is None:
        return None
    new_order, new_sources = cone_order(new, library, new_driver, new_net, EXHAUSTIVE_SOURCES)
    if new_order is None or len(old_sources | new_sources) > EXHAUSTIVE_SOURCES:
        return None
    words, width = variable_words(old_sources | new_sources)
    global MASK
    saved, MASK = MASK, (1 << width) - 1
    try:
        return (exhaustive_value(old, library, old_driver, old_net, old_order, words, width)
                != exhaustive_value(new, library, new_driver, new_net, new_order, words, width))
    finally:
        MASK = saved


# the patch

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="the released routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan chain list of the released layout")
    parser.add_argument("--clock-from", action="append", default=[],
                        help="NEW_PATTERN=REGISTER: new registers matching the pattern take this register's clock net, "
                             "enable net and scan chain")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True, help="edits to write, for the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.liberty)
        old = read_verilog(arguments.old)
        new = read_verilog(arguments.new)
        layout = Layout(arguments.def_file)
        patch = make_patch(arguments, library, old, new, layout)
    except (OSError, PatchError, KeyError) as error:
        print(f"eco_cones: FAIL, {error}")
        return 1
    write_outputs(arguments, patch)
    print(f"eco_cones: {len(patch['changed'])} changed ends, {len(patch['cells'])} cells copied, "
          f"{len(patch['dead'])} cells no longer needed, {len(patch['touched'])} nets with other pins")
    return 0


def make_patch(arguments, library, old, new, layout):
    # ends whose function differs
    shared = source_names(old, library) | source_names(new, library)
    words = source_words(shared, 1)
    old_values = simulate(old, library, words)
    new_values = simulate(new, library, words)
    old_ends = endpoints(old, library)
    new_ends = endpoints(new, library)
    gone = sorted(set(old_ends) - set(new_ends))
    if gone:
        raise PatchError(f"{len(gone)} ends of the released netlist are gone, such as {gone[0]}")
    old_driver = old.drivers(library)
    new_driver_all = new.drivers(library)
    changed = []
    exact = sampled = 0
    for end, net in sorted(new_ends.items()):
        if end not in old_ends or new_values[net] != old_values[old_ends[end]]:
            changed.append(end)
            continue
        verdict = differs_exactly(old, new, library, old_driver, new_driver_all, old_ends[end], net)
        if verdict is None:
            sampled += 1
        else:
            exact += 1
            if verdict:
                changed.append(end)
    print(f"eco_cones: {exact} ends compared over every source value, {sampled} on {PATTERNS} drawn values "
          f"(over {EXHAUSTIVE_SOURCES} sources)")
    for end in changed:
        if "/" not in end:
            raise PatchError(f"output port {end} changes, which this script does not patch")

    # cones in the new netlist, back to sources
    new_driver = new.drivers(library)
    cone = set()
    stack = [new_ends[end] for end in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new.inputs or net not in new_driver:
            continue
        cell, _ = new_driver[net]
        master, pins = new.cells[cell]
        if is_source_cell(library, master):
            continue
        cone.add(cell)
        stack.extend(net for pin, net in pins.items() if direction(library[master], pin) == "input")

    # the layout's net for each source: a register's output, or an input port behind its buffers
    layout_loads = collections.defaultdict(list)
    for net, members in layout.nets.items():
        for cell, pin in members:
            if cell != "PIN" and direction(library.get(layout.cells[cell][0]), pin) == "input":
                layout_loads[net].append((cell, pin))

    def port_net(port):
        nets = [net for net, members in layout.nets.items() if ("PIN", port) in members]
        if len(nets) != 1:
            raise PatchError(f"input port {port} is on {len(nets)} nets of the layout")
        net = nets[0]
        while len(layout_loads[net]) == 1 and BUFFER.match(layout.cells[layout_loads[net][0][0]][0]):
            net = layout.pins[(layout_loads[net][0][0], "Y")]
        return net

    new_registers = sorted({end.split("/")[0] for end in changed if end not in old_ends})
    net_map = {}
    for net in seen:
        if net in cone_outputs(new, library, cone):
            continue
        if net in new.inputs:
            net_map[net] = port_net(net)
            continue
        cell, pin = new_driver[net]
        if cell in new_registers:
            continue
        if (cell, pin) not in layout.pins:
            raise PatchError(f"source {cell}/{pin} has no net in the layout")
        net_map[net] = layout.pins[(cell, pin)]

    # names of copied cells and their nets
    cells = {}
    number = 0
    for cell in sorted(cone):
        cells[cell] = f"{arguments.prefix}{number}"
        number += 1
    for net in sorted(cone_outputs(new, library, cone)):
        net_map[net] = f"{arguments.prefix}net{number}"
        number += 1
    for register in new_registers:
        pins = new.cells[register][1]
        net_map[pins["QN"]] = f"{arguments.prefix}net{number}"
        number += 1

    # new registers: scan twin, clock, enable and chain of a named register
    chains = [line.split() for line in open(arguments.chains)]
    chain_of = {}
    for fields in chains:
        chain_of[fields[3]] = fields
    new_flops = []
    for register in new_registers:
        master = new.cells[register][0]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            raise PatchError(f"new register {register} is a {master}, which has no scan twin here")
        reference = None
        for rule in arguments.clock_from:
            pattern, name = rule.split("=", 1)
            if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), register):
                reference = name
        if reference is None or reference not in layout.cells:
            raise PatchError(f"new register {register}: no --clock-from register in the layout")
        new_flops.append({"name": register, "master": f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}",
                          "reference": reference,
                          "CLK": layout.pins[(reference, "CLK")], "SE": layout.pins[(reference, "SE")]})

    # the new flip-flops go at the end of the reference's chain, in name order
    chain_out = [list(fields) for fields in chains]
    last_by_chain = {}
    for flop in new_flops:
        reference_chain = trace_chain(layout, library, chains, flop["reference"])
        last_by_chain.setdefault(reference_chain, chains[reference_chain][3])
        flop["chain"] = reference_chain
        flop["SI"] = layout.pins[(last_by_chain[reference_chain], "QN")] if last_by_chain[reference_chain] in layout.cells \
            else net_map[new.cells[last_by_chain[reference_chain]][1]["QN"]]
        last_by_chain[reference_chain] = flop["name"]
        chain_out[reference_chain][1] = str(int(chain_out[reference_chain][1]) + 1)
        chain_out[reference_chain][3] = flop["name"]
    chain_ends = []
    for chain, last in last_by_chain.items():
        old_last = chains[chain][3]
        old_net = layout.pins[(old_last, "QN")]
        out_port = f"scan_out[{chain}]"
        # the cell that hands the old last flip-flop's output towards scan_out
        driver = scan_out_reader(layout, library, old_net, out_port)
        chain_ends.append({"cell": driver[0], "pin": driver[1], "old": old_net,
                           "new": net_map[new.cells[last][1]["QN"]]})

    # rewired inputs of the layout's registers
    rewires = []
    for end in changed:
        register, pin = end.split("/")
        if register in new_registers:
            continue
        target = net_map.get(new_ends[end])
        if target is None:
            raise PatchError(f"no net for {end}")
        rewires.append({"cell": register, "pin": pin, "old": layout.pins.get((register, pin)), "new": target})

    # copied cells with their connections
    created = []
    for cell in sorted(cone):
        master, pins = new.cells[cell]
        created.append({"name": cells[cell], "from": cell, "master": master,
                        "pins": {pin: net_map[net] for pin, net in pins.items()}})
    for flop in new_flops:
        pins = new.cells[flop["name"]][1]
        flop["pins"] = {"D": net_map[pins["D"]], "QN": net_map[pins["QN"]], "CLK": flop["CLK"],
                        "SE": flop["SE"], "SI": flop["SI"]}

    # cells of the layout that drive nothing once the inputs are rewired
    loads = {net: set(members) for net, members in layout_loads.items()}
    for rewire in rewires:
        if rewire["old"]:
            loads[rewire["old"]].discard((rewire["cell"], rewire["pin"]))
    for end in chain_ends:
        loads[end["old"]].discard((end["cell"], end["pin"]))
    for item in created:
        for pin, net in item["pins"].items():
            if direction(library[item["master"]], pin) == "input":
                loads.setdefault(net, set()).add((item["name"], pin))
    for flop in new_flops:
        for pin in ("D", "CLK", "SE", "SI"):
            loads.setdefault(flop["pins"][pin], set()).add((flop["name"], pin))
    for rewire in rewires:
        loads.setdefault(rewire["new"], set()).add((rewire["cell"], rewire["pin"]))
    for end in chain_ends:
        loads.setdefault(end["new"], set()).add((end["cell"], end["pin"]))
    port_nets = {net for net, members in layout.nets.items() if any(cell == "PIN" for cell, _ in members)}
    dead = []
    queue = sorted({rewire["old"] for rewire in rewires if rewire["old"]} | {end["old"] for end in chain_ends})
    outputs_of = collections.defaultdict(list)
    for (cell, pin), net in layout.pins.items():
        if direction(library.get(layout.cells[cell][0]), pin) == "output":
            outputs_of[cell].append(net)
    driver_of = {}
    for cell, nets in outputs_of.items():
        for net in nets:
            driver_of[net] = cell
    dead_set = set()
    while queue:
        net = queue.pop()
        if loads.get(net) or net in port_nets or net not in driver_of:
            continue
        cell = driver_of[net]
        master = layout.cells[cell][0]
        if cell in dead_set or is_source_cell(library, master):
            continue
        if any(loads.get(other) or other in port_nets for other in outputs_of[cell]):
            continue
        dead_set.add(cell)
        dead.append(cell)
        for pin, kind in library[master]["pins"].items():
            if kind == "input" and (cell, pin) in layout.pins:
                input_net = layout.pins[(cell, pin)]
                loads[input_net].discard((cell, pin))
                queue.append(input_net)

    # nets whose pins change
    touched = set()
    for item in created + new_flops:
        touched.update(net for net in item["pins"].values())
    for rewire in rewires:
        touched.update(net for net in (rewire["old"], rewire["new"]) if net)
    for end in chain_ends:
        touched.update((end["old"], end["new"]))
    for cell in dead:
        touched.update(net for (member, pin), net in layout.pins.items() if member == cell)
    touched = sorted(touched)

    # first places: the mean of the connected cells, new cells settling over a few rounds
    places = {}
    anchor = {}
    for net in touched:
        members = [layout.cells[cell][1:] for cell, _ in layout.nets.get(net, [])
                   if cell != "PIN" and cell not in dead_set]
        if members:
            anchor[net] = members
    for rewire in rewires:
        anchor.setdefault(rewire["new"], []).append(layout.cells[rewire["cell"]][1:])
    items = created + new_flops
    for flop in new_flops:
        places[flop["name"]] = layout.cells[flop["reference"]][1:]
    for _ in range(8):
        for item in created:
            points = []
            for net in item["pins"].values():
                points.extend(anchor.get(net, []))
                points.extend(places[other["name"]] for other in items
                              if other is not item and other["name"] in places and net in other["pins"].values())
            if points:
                places[item["name"]] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for item in items:
        if item["name"] not in places:
            raise PatchError(f"no place for {item['name']}")

    return {"changed": changed, "cells": created, "flops": new_flops, "rewires": rewires, "chain_ends": chain_ends,
            "dead": dead, "dead_masters": {cell: layout.cells[cell][0] for cell in dead}, "touched": touched,
            "places": places, "chains": chain_out, "new_registers": new_registers}


def cone_outputs(netlist, library, cone):
    outputs = set()
    for cell in cone:
        master, pins = netlist.cells[cell]
        outputs.update(net for pin, net in pins.items() if direction(library[master], pin) == "output")
    return outputs


def trace_chain(layout, library, chains, register):
    """The chain whose path of SI pins, back through buffers, starts at a chain's first flip-flop."""
    starts = {fields[2]: int(fields[0]) for fields in chains}
    driver = {}
    for (cell, pin), net in layout.pins.items():
        if direction(library.get(layout.cells[cell][0]), pin) == "output":
            driver[net] = cell
    cell = register
    for _ in range(100000):
        if cell in starts:
            return starts[cell]
        pin = "SI" if layout.cells[cell][0].startswith("SDF") else "A"
        net = layout.pins.get((cell, pin))
        if net is None or net not in driver:
            break
        cell = driver[net]
    raise PatchError(f"cannot trace the scan chain of {register}")


def scan_out_reader(layout, library, net, port):
    """The load of net from which a line of buffers reaches the port."""
    for cell, pin in layout.nets[net]:
        if cell == "PIN":
            if pin == port:
                raise PatchError(f"{port} is driven straight by the last flip-flop, with no cell to rewire")
            continue
        if not BUFFER.match(layout.cells[cell][0]):
            continue
        out = layout.pins.get((cell, "Y"))
        step = out
        for _ in range(64):
            if ("PIN", port) in layout.nets.get(step, []):
                return cell, pin
            buffers = [member for member in layout.nets.get(step, [])
                       if member[0] != "PIN" and BUFFER.match(layout.cells[member[0]][0]) and member[1] == "A"]
            if len(buffers) != 1:
                break
            step = layout.pins.get((buffers[0][0], "Y"))
    raise PatchError(f"no buffer line from {net} to {port}")


def tcl_word(text):
    if re.search(r"[{}]", text):
        raise PatchError(f"cannot quote '{text}' for Tcl")
    return "{" + text + "}"


def write_outputs(arguments, patch):
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py: the functional ECO's edits\n")
        out.write("set eco_block [ord::get_db_block]\n")
        out.write("set eco_new_cells {}\n\n")
        out.write("# dead cells\n")
        for cell in patch["dead"]:
            out.write(f"eco_remove {tcl_word(cell)}\n")
        out.write("\n# copied cells\n")
        for item in patch["cells"] + patch["flops"]:
            x, y = patch["places"][item["name"]]
            out.write(f"eco_add {tcl_word(item['name'])} {item['master']} {x} {y}\n")
        out.write("\n# connections\n")
        for item in patch["cells"] + patch["flops"]:
            for pin, net in sorted(item["pins"].items()):
                out.write(f"eco_connect {tcl_word(item['name'])} {pin} {tcl_word(net)}\n")
        for rewire in patch["rewires"]:
            out.write(f"eco_connect {tcl_word(rewire['cell'])} {rewire['pin']} {tcl_word(rewire['new'])}\n")
        for end in patch["chain_ends"]:
            out.write(f"eco_connect {tcl_word(end['cell'])} {end['pin']} {tcl_word(end['new'])}\n")
        out.write("\n# nets whose pins changed\n")
        out.write("set eco_touched_nets [list \\\n")
        for net in patch["touched"]:
            out.write(f"  {tcl_word(net)} \\\n")
        out.write("]\n")

    with open(arguments.chains_out, "w") as out:
        for fields in patch["chains"]:
            out.write(" ".join(fields) + "\n")

    with open(arguments.report, "w") as out:
        out.write(f"changed_ends {len(patch['changed'])}\n")
        out.write(f"new_registers {len(patch['new_registers'])}\n")
        out.write(f"cells_copied {len(patch['cells'])}\n")
        out.write(f"flops_added {len(patch['flops'])}\n")
        out.write(f"cells_dead {len(patch['dead'])}\n")
        out.write(f"nets_touched {len(patch['touched'])}\n")
        for end in patch["changed"]:
            out.write(f"changed {end}\n")
        for item in patch["cells"]:
            out.write(f"copied {item['name']} {item['master']} from {item['from']}\n")
        for flop in patch["flops"]:
            out.write(f"flop {flop['name']} {flop['master']} clock {flop['CLK']} chain {flop['chain']}\n")
        for cell in patch["dead"]:
            out.write(f"dead {cell} {patch['dead_masters'][cell]}\n")


if __name__ == "__main__":
    sys.exit(main())
