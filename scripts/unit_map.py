#!/usr/bin/env python3
"""Where each unit of bp_search lies in a layout: a picture with the units in colour, and a table."""

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

# units, in the order of the legend and the table
UNITS = [
    ("window", "window band", (230, 159, 0)),
    ("spine", "broadcast spine", (230, 0, 0)),
    ("lanes", "SAD lanes", (86, 180, 233)),
    ("trees", "cost trees", (0, 114, 178)),
    ("best", "running best", (110, 0, 0)),
    ("merge", "pair merge", (204, 121, 167)),
    ("output", "decision output", (128, 0, 128)),
    ("control", "search pipeline control", (240, 228, 66)),
    ("pixel", "pixel input buffer", (0, 158, 115)),
    ("sequencer", "sequencer", (120, 200, 80)),
    ("line_buffer", "line-buffer control", (140, 90, 40)),
    ("queue", "position queue", (200, 160, 110)),
    ("srams", "SRAMs", (255, 236, 200)),
    ("registers", "register file and crossings", (30, 30, 200)),
]
NEUTRAL = [
    ("spare", "spare cells", (0, 0, 0)),
    ("clock", "clock tree", (90, 90, 90)),
    ("scan", "scan enable and scan ports", (150, 150, 150)),
    ("unassigned", "unassigned logic", (185, 185, 185)),
    ("taps", "tap and end cells", (120, 120, 120)),
    ("fill", "fill and decap", (236, 236, 236)),
]
COLOURS = {key: colour for key, _, colour in UNITS + NEUTRAL}
ORDER = {key: index for index, (key, _, _) in enumerate(UNITS)}

# Registers, clock gates and SRAMs keep their RTL names, so they take their
# unit from the name, first match winning.
NAME_RULES = [
    (r"window\.tap_pix\[", "spine"),
    (r"pixel_input\.cur_pix\[", "spine"),
    (r"window\.", "window"),
    (r"search\.lane\[", "lanes"),
    (r"search\.cost\[\d+\]\.tree\.", "trees"),
    (r"search\.cost\[\d+\]\.best\.", "best"),
    (r"search\.output_buffer\.", "output"),
    (r"search\.", "control"),
    (r"pixel_input\.", "pixel"),
    (r"sequencer\.", "sequencer"),
    (r"line_buffer\.queue\.", "queue"),
    (r"line_buffer\.slot\[\d+\]\.memory\.macro$", "srams"),
    (r"line_buffer\.", "line_buffer"),
    (r"registers\.", "registers"),
    (r"reset_stage\[", "registers"),
    (r"spare_", "spare"),
    (r"scan_lockup_", "scan"),
]
NAME_RULES = [(re.compile(pattern), unit) for pattern, unit in NAME_RULES]

# The tap and current-block registers are the spine, but the select in front
# of them is window and pixel-buffer logic, so their inputs vote for those.
# Logic in front of an SRAM is line-buffer control.
CAPTURE_RULES = [(re.compile(r"window\.tap_pix\["), "window"), (re.compile(r"pixel_input\.cur_pix\["), "pixel"),
                 (re.compile(r"line_buffer\.slot\[\d+\]\.memory\.macro$"), "line_buffer")]

PORT_UNITS = [("pix_", "pixel"), ("rec_", "line_buffer"), ("dec_", "output"), ("ahb_", "registers"),
              ("hresetn", "registers"), ("rst_core_n", "registers"), ("scan_", "scan"), ("clk_core", "clock"),
              ("hclk", "clock")]
CLOCK_PORTS = {"clk_core", "hclk"}
# pins whose wire the table lists, with the buffers that hang on them; no
# prefixes means the SRAMs' read data
BOUNDARIES = [
    ("SRAM read data (rd_out)", None),
    ("pixel input (pix_data, pix_valid)", ("pix_data", "pix_valid")),
    ("write-back (rec_data, rec_valid)", ("rec_",)),
    ("decision data (dec_data, dec_valid)", ("dec_data", "dec_valid")),
    ("AHB (ahb_*)", ("ahb_",)),
]
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fill", "DECAP": "fill"}
# data pins of flip-flops and clock gates that carry no function
SCAN_PINS = {"SE", "SI"}
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.DOTALL)
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
FLIPS = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}
KEEP_SHARE = 0.90


def fail(message):
    print(f"unit_map: FAIL, {message}")
    sys.exit(1)


def read_lefs(paths):
    """Size in um and pin directions of every macro."""
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                pins[macro] = {}
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro and len(fields) > 1:
                pin = re.sub(r"\[\d+\]$", "", fields[1])
            elif fields[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    if not sizes:
        raise ValueError(f"no MACRO with a SIZE in {', '.join(paths)}")
    return sizes, pins


def read_def(path, sizes):
    """Die and every component's master and box in um."""
    components = {}
    units = die = expected = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                if len(values) != 4:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                die = [int(value) for value in values]
            elif line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                break
        if units is None or die is None or expected is None:
            raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
        statement = ""
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read component '{' '.join(statement.split()[:4])}'")
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                raise ValueError(f"{path}: no LEF size for {master}")
            if orient not in FLIPS:
                raise ValueError(f"{path}: orientation {orient} of {name}")
            width, height = sizes[master]
            if FLIPS[orient]:
                width, height = height, width
            x, y = int(x) / units, int(y) / units
            components[name.replace("\\", "")] = (master, x, y, x + width, y + height)
            statement = ""
        else:
            raise ValueError(f"{path}: no END COMPONENTS")
        if len(components) != expected:
            raise ValueError(f"{path}: {len(components)} components read of {expected}")
        wires = read_wires(path, lines, units)
    return [value / units for value in die], components, wires


def read_wires(path, lines, units):
    """Routed length in um of every signal net, from the DEF's NETS section."""
    for line in lines:
        if line.startswith("NETS "):
            expected = int(line.split()[1])
            break
    else:
        raise ValueError(f"{path}: no NETS section")
    wires = {}
    name = None
    for line in lines:
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            wires[name] = 0.0
            continue
        if not stripped.startswith(("NEW ", "+ ROUTED ", "+ FIXED ", "+ COVER ")):
            continue
        if name is None:
            raise ValueError(f"{path}: wire before the first net ('{stripped.strip()[:40]}')")
        last = None
        for x, y in POINT.findall(stripped.split(" RECT ")[0]):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            wires[name] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
    else:
        raise ValueError(f"{path}: no END NETS")
    if len(wires) != expected:
        raise ValueError(f"{path}: {len(wires)} nets read of {expected}")
    return wires


def read_power(path):
    """Total power of every instance in W, from the sign-off power run's instance table."""
    power = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise ValueError(f"{path}: no instance table header")
        column = header.index("total_w")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            power[fields[0].replace("\\", "")] = float(fields[column])
    if not power:
        raise ValueError(f"{path}: no instances")
    return power


def read_netlist(path, pins):
    """Ports with their directions, and every instance with its master and pin nets."""
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        raise ValueError(f"{path}: no module")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.MULTILINE)
    for direction, bits, names in declarations:
        for name in names.split(","):
            name = name.strip()
            if bits:
                high, low = map(int, bits[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    body = text[text.index(";", header.end()) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "inout", "endmodule", "assign")):
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not read ('{statement[:60]}')")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise ValueError(f"{path}: cannot read '{' '.join(statement.split()[:3])}'")
        master, name, connections = match.groups()
        if master not in pins:
            raise ValueError(f"{path}: no LEF for {master} ({name})")
        terminals = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if pin not in pins[master]:
                raise ValueError(f"{path}: {master} has no pin {pin}")
            for net in expression.strip().strip("{}").split(","):
                net = net.strip()
                if net and not re.match(r"\d+'[bh]", net):
                    terminals.append((pin, net.lstrip("\\")))
        instances[name.lstrip("\\")] = (master, terminals)
    if not instances:
        raise ValueError(f"{path}: no instances")
    return ports, instances


def name_unit(name):
    return next((unit for pattern, unit in NAME_RULES if pattern.match(name)), None)


def port_unit(port):
    return next((unit for prefix, unit in PORT_UNITS if port.startswith(prefix)), None)


class Connections:
    """Drivers and loads of every net of the netlist."""

    def __init__(self, ports, instances, pins):
        self.ports = ports
        self.instances = instances
        self.pins = pins
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        self.clock_pin = {}
        for name, (master, terminals) in instances.items():
            self.clock_pin[name] = next((pin for pin in pins[master] if pin.lower() == "clk"), None)
            for pin, net in terminals:
                if pins[master][pin] == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.sequential = {name for name in instances if self.clock_pin[name]}

    def outputs(self, name):
        master, terminals = self.instances[name]
        return [net for pin, net in terminals if self.pins[master][pin] == "OUTPUT"]

    def inputs(self, name):
        master, terminals = self.instances[name]
        return [(pin, net) for pin, net in terminals if self.pins[master][pin] != "OUTPUT"]

    def driver(self, net):
        return self.drivers.get(net, (None, None))[0]

    def is_buffer(self, name):
        return name in self.instances and BUFFER.match(self.instances[name][0]) and len(self.inputs(name)) == 1

    def is_data_pin(self, name, pin):
        return pin not in SCAN_PINS and pin != self.clock_pin[name]

    def buffer_tree(self, net, forward):
        """Nets reached from net through buffers and inverters, downstream or upstream."""
        found = [net]
        frontier = [net]
        while frontier:
            net = frontier.pop()
            if forward:
                following = [other for load, _ in self.loads[net] if self.is_buffer(load)
                             for other in self.outputs(load)]
            else:
                source = self.driver(net)
                following = [other for _, other in self.inputs(source)] if self.is_buffer(source) else []
            found += following
            frontier += following
        return found


def assign_units(connections):
    """Unit of every instance of the netlist, and how it was found."""
    instances = connections.instances
    sequential = connections.sequential
    unit = {}
    capture = {}
    how = {}
    for name in sequential:
        found = name_unit(name)
        if found is None:
            raise ValueError(f"register {name} matches no unit")
        unit[name] = found
        capture[name] = next((other for pattern, other in CAPTURE_RULES if pattern.match(name)), found)
        how[name] = "name"

    # spare cells and their ties
    for name in instances:
        if name.startswith("spare_"):
            unit[name] = "spare"
            how[name] = "name"

    # clock tree: buffers between the clock ports or a clock gate and the clock pins
    roots = [port for port in CLOCK_PORTS if port in connections.ports]
    roots += [net for name in sequential if "GCLK" in connections.pins[instances[name][0]]
              for net in connections.outputs(name)]
    for root in roots:
        for net in connections.buffer_tree(root, forward=True)[1:]:
            source = connections.driver(net)
            unit.setdefault(source, "clock")
            how.setdefault(source, "clock")

    # spine: the buffer and inverter trees that carry the tap and current-block bits
    for name in [name for name in sequential if unit[name] == "spine"]:
        for root in connections.outputs(name):
            for net in connections.buffer_tree(root, forward=True)[1:]:
                source = connections.driver(net)
                unit.setdefault(source, "spine")
                how.setdefault(source, "spine")

    # Logic takes the unit that most of its loads belong to, one level at a
    # time back from the registers and ports, so each gate goes with the stage
    # that captures its result.
    def load_votes(name):
        votes = Counter()
        for net in connections.outputs(name):
            for load, pin in connections.loads[net]:
                if load == "port":
                    votes[port_unit(pin)] += 1
                elif load in sequential:
                    if connections.is_data_pin(load, pin):
                        votes[capture[load]] += 1
                elif load in unit:
                    votes[unit[load]] += 1
        return votes

    def driver_votes(name):
        votes = Counter()
        for _, net in connections.inputs(name):
            source, pin = connections.drivers.get(net, (None, None))
            if source == "port":
                votes[port_unit(pin)] += 1
            elif source in unit:
                votes[unit[source]] += 1
        return votes

    def data_drivers(name):
        return [connections.driver(net) for pin, net in connections.inputs(name)]

    def load_cells(name):
        return [load for net in connections.outputs(name) for load, _ in connections.loads[net]]

    def spread(frontier, votes_of, neighbours, label):
        while frontier:
            decided = {}
            for name in frontier:
                votes = {key: count for key, count in votes_of(name).items() if key in ORDER or key == "scan"}
                if votes:
                    decided[name] = max(votes, key=lambda key: (votes[key], -ORDER.get(key, len(ORDER))))
            unit.update(decided)
            how.update(dict.fromkeys(decided, label))
            frontier = {other for name in decided for other in neighbours(name)
                        if other in instances and other not in unit}

    start = set()
    for net, sinks in connections.loads.items():
        source = connections.driver(net)
        if source in instances and source not in unit and any(
                (load == "port" and port_unit(pin)) or (load in sequential and connections.is_data_pin(load, pin))
                for load, pin in sinks):
            start.add(source)
    spread(start, load_votes, data_drivers, "loads")

    # Logic whose result reaches no register (scan paths, the scan enable tree)
    # takes the unit of its drivers instead.
    start = {name for name in instances if name not in unit and driver_votes(name)}
    spread(start, driver_votes, load_cells, "drivers")

    # The pair merges have no registers of their own: they are the logic that
    # the decision buffer captures from the running bests.
    first_sources = {}
    order = topological(connections)
    for name in order:
        found = set()
        for _, net in connections.inputs(name):
            source = connections.driver(net)
            if source in sequential:
                found.add(unit[source])
            elif source in first_sources:
                found |= first_sources[source]
        first_sources[name] = found
    for name in order:
        if unit.get(name) == "output" and "best" in first_sources[name]:
            unit[name] = "merge"
            how[name] = "merge"
    return unit, how


def topological(connections):
    """Logic cells in an order in which every cell follows its logic drivers."""
    logic = [name for name in connections.instances if name not in connections.sequential]
    waiting = {}
    followers = defaultdict(list)
    for name in logic:
        sources = {connections.driver(net) for _, net in connections.inputs(name)}
        sources = {source for source in sources
                   if source in connections.instances and source not in connections.sequential}
        waiting[name] = len(sources)
        for source in sources:
            followers[source].append(name)
    ready = [name for name in logic if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for follower in followers[name]:
            waiting[follower] -= 1
            if waiting[follower] == 0:
                ready.append(follower)
    if len(order) != len(logic):
        raise ValueError(f"{len(logic) - len(order)} logic cells lie on combinational loops")
    return order


def wire_by_unit(connections, unit, wires):
    """Routed length of the nets that each unit drives."""
    totals = Counter()
    for net, length in wires.items():
        source, pin = connections.drivers.get(net, (None, None))
        key = port_unit(pin) if source == "port" else unit.get(source, "unassigned")
        totals[key or "unassigned"] += length
    return totals


def boundary_wires(connections, wires):
    """Wire of each port or SRAM read pin, with the buffers hanging on it."""
    groups = {}
    for label, prefixes in BOUNDARIES:
        if prefixes:
            roots = [(port, direction == "input") for port, direction in connections.ports.items()
                     if port.startswith(prefixes)]
        else:
            roots = [(net, True) for name, (master, terminals) in connections.instances.items()
                     if name_unit(name) == "srams" for pin, net in terminals if pin == "rd_out"]
        if not roots:
            raise ValueError(f"no pins found for {label}")
        lengths = [sum(wires.get(net, 0.0) for net in connections.buffer_tree(root, forward))
                   for root, forward in roots]
        groups[label] = (len(roots), sum(lengths) / len(lengths), max(lengths), sum(lengths))
    return groups


def central_box(boxes):
    """Extent of the cells whose centres lie in a box trimmed evenly on all sides to KEEP_SHARE of them."""
    centres_x = numpy.array([(box[0] + box[2]) / 2 for box in boxes])
    centres_y = numpy.array([(box[1] + box[3]) / 2 for box in boxes])
    low, high = 0.0, 0.25
    for _ in range(30):
        trim = (low + high) / 2
        box = (numpy.quantile(centres_x, trim), numpy.quantile(centres_y, trim),
               numpy.quantile(centres_x, 1 - trim), numpy.quantile(centres_y, 1 - trim))
        inside = numpy.mean((centres_x >= box[0]) & (centres_x <= box[2]) &
                            (centres_y >= box[1]) & (centres_y <= box[3]))
        if inside >= KEEP_SHARE:
            low = trim
        else:
            high = trim
    box = (numpy.quantile(centres_x, low), numpy.quantile(centres_y, low),
           numpy.quantile(centres_x, 1 - low), numpy.quantile(centres_y, 1 - low))
    inside = [cell for cell, x, y in zip(boxes, centres_x, centres_y)
              if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    return (min(cell[0] for cell in inside), min(cell[1] for cell in inside),
            max(cell[2] for cell in inside), max(cell[3] for cell in inside))


def summarize(members, components, wire, power):
    rows = {}
    for key, names in members.items():
        boxes = [components[name][1:] for name in names]
        areas = numpy.array([(box[2] - box[0]) * (box[3] - box[1]) for box in boxes])
        centre = (sum(area * (box[0] + box[2]) / 2 for area, box in zip(areas, boxes)) / areas.sum(),
                  sum(area * (box[1] + box[3]) / 2 for area, box in zip(areas, boxes)) / areas.sum())
        rows[key] = {
            "cells": len(boxes),
            "area": float(areas.sum()),
            "box": (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes)),
            "centre": centre,
            "central": central_box(boxes),
            "wire": wire[key] / 1000,
            "power": sum(power.get(name, 0.0) for name in names) * 1000 if power else None,
        }
    return rows


def register_groups(components):
    """Registers of each window slice beside its SRAM pair, of the spine by line, and of each lane."""
    rows = []
    for slice_index in range(8):
        pair = [components[f"line_buffer.slot[{slot}].memory.macro"][1:] for slot in (slice_index, slice_index + 8)
                if f"line_buffer.slot[{slot}].memory.macro" in components]
        names = [name for name in components if name.startswith(f"window.slice[{slice_index}].")]
        if len(pair) != 2 or not names:
            raise ValueError(f"window slice {slice_index} or its SRAM pair not found")
        rows.append((f"window slice {slice_index}", (min(box[0] for box in pair), max(box[2] for box in pair)), names))
    # Both buses hold line 0 in their lower half.
    for label, prefix in (("tap registers", "window.tap_pix["), ("current-block registers", "pixel_input.cur_pix[")):
        bits = {name: int(name[len(prefix):].split("]")[0]) for name in components if name.startswith(prefix)}
        if not bits:
            raise ValueError(f"no {label} found")
        for line in (0, 1):
            rows.append((f"{label}, line {line}", None,
                         [name for name, bit in bits.items() if bit * 2 // len(bits) == line]))
    lane = 0
    while any(name.startswith(f"search.lane[{lane}].") for name in components):
        rows.append((f"lane {lane}", None, [name for name in components if name.startswith(f"search.lane[{lane}].")]))
        lane += 1
    result = []
    for label, pair, names in rows:
        boxes = [components[name][1:] for name in names]
        centre = (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
                  sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))
        result.append((label, pair, len(boxes), centre, central_box(boxes)))
    return result


def write_table(path, rows, boundaries, group_rows, counts, total_wire, layout, netlist, target, power_file):
    def span(low, high):
        return f"{low:.1f} to {high:.1f}"

    sources = f"{layout}, {netlist} and {power_file}" if power_file else f"{layout} and {netlist}"
    lines = [f".. Written by 'make {target}' (scripts/unit_map.py) from {sources}; do not edit.",
             "",
             "Unit placement",
             "==============",
             "",
             "Coordinates are in um from the south-west corner of the die. The centre is the centre of the "
             "unit's cell area. The central box holds the cells whose centres lie in the box trimmed evenly "
             f"from all four sides until it holds {KEEP_SHARE:.0%} of them. Wire is the routed length of the "
             "nets that the unit's cells drive." + (" Power is the sum over the unit's instances in the "
             "sign-off power run's instance table, at TT on the sustained workload, without the fixed power "
             "that the limits add to each SRAM." if power_file else ""),
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - unit",
             "     - cells",
             "     - area (um2)",
             "     - x, all cells",
             "     - y, all cells",
             "     - centre (x, y)",
             f"     - x, central {KEEP_SHARE:.0%}",
             f"     - y, central {KEEP_SHARE:.0%}",
             "     - wire (mm)"]
    with_power = any(row["power"] is not None for row in rows.values())
    if with_power:
        lines.append("     - power (mW)")
    for key, label, _ in UNITS + NEUTRAL:
        if key not in rows:
            continue
        row = rows[key]
        lines += [f"   * - {label}",
                  f"     - {row['cells']:,}",
                  f"     - {row['area']:,.1f}",
                  f"     - {span(row['box'][0], row['box'][2])}",
                  f"     - {span(row['box'][1], row['box'][3])}",
                  f"     - {row['centre'][0]:.1f}, {row['centre'][1]:.1f}",
                  f"     - {span(row['central'][0], row['central'][2])}",
                  f"     - {span(row['central'][1], row['central'][3])}",
                  f"     - {row['wire']:.1f}"]
        if with_power:
            lines.append(f"     - {row['power']:.2f}")
    lines += ["",
              f"Of the netlist's {sum(counts.values()):,} instances, {counts['name']:,} take their unit from their "
              f"name (registers, clock gates and SRAMs), {counts['loads']:,} from their loads and "
              f"{counts['drivers']:,} from their drivers, while {counts['spine']:,} are buffers of the spine, "
              f"{counts['merge']:,} are pair merge logic, {counts['clock']:,} are clock buffers and "
              f"{counts['none']:,} stay unassigned. "
              f"The signal nets hold {total_wire:.1f} mm of routed wire.",
              "",
              "Wire of the pins at the unit boundaries, counting the buffers and inverters that hang on each pin:",
              "",
              ".. list-table::",
              "   :header-rows: 1",
              "",
              "   * - pins",
              "     - count",
              "     - mean (um)",
              "     - longest (um)",
              "     - total (mm)"]
    for label, (count, mean, longest, total) in boundaries.items():
        lines += [f"   * - {label}",
                  f"     - {count}",
                  f"     - {mean:.1f}",
                  f"     - {longest:.1f}",
                  f"     - {total / 1000:.2f}"]
    lines += ["",
              "Registers of each window slice beside the SRAM pair that fills it, of the spine by line, "
              "and of each SAD lane:",
              "",
              ".. list-table::",
              "   :header-rows: 1",
              "",
              "   * - registers",
              "     - SRAM pair, x",
              "     - count",
              "     - centre (x, y)",
              f"     - x, central {KEEP_SHARE:.0%}",
              f"     - y, central {KEEP_SHARE:.0%}"]
    for label, pair, count, centre, central in group_rows:
        lines += [f"   * - {label}",
                  f"     - {span(*pair) if pair else ''}",
                  f"     - {count:,}",
                  f"     - {centre[0]:.1f}, {centre[1]:.1f}",
                  f"     - {span(central[0], central[2])}",
                  f"     - {span(central[1], central[3])}"]
    lines.append("")
    Path(path).write_text("\n".join(lines))


def draw(path, die, components, colour_of, work):
    """Cells filled with their unit's colour, SRAMs outlined, and the legend beside the die."""
    scale = 5
    width, height = round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixels(x0, y0, x1, y1):
        left, top = int((x0 - die[0]) * scale), int((die[3] - y1) * scale)
        return left, top, max(int((x1 - die[0]) * scale), left + 1), max(int((die[3] - y0) * scale), top + 1)

    # Units are painted last, so that a pixel shared with fill shows the unit.
    by_layer = defaultdict(list)
    for name, (master, *box) in components.items():
        by_layer[colour_of[name]].append(box)
    for layer in ["fill", "taps", "unassigned", "scan", "clock"] + [key for key, _, _ in UNITS]:
        for box in by_layer[layer]:
            left, top, right, bottom = pixels(*box)
            image[top:bottom, left:right] = COLOURS[layer]
    # Spare cells are one row high, so each is drawn 0.5 um taller on both sides.
    for x0, y0, x1, y1 in by_layer["spare"]:
        left, top, right, bottom = pixels(x0, y0 - 0.5, x1, y1 + 0.5)
        image[top:bottom, left:right] = COLOURS["spare"]
    for box in by_layer["srams"]:
        left, top, right, bottom = pixels(*box)
        for edge in (image[top:top + 2, left:right], image[bottom - 2:bottom, left:right],
                     image[top:bottom, left:left + 2], image[top:bottom, right - 2:right]):
            edge[:] = (0, 0, 0)
    raster = Path(work) / "layout_units.ppm"
    with open(raster, "wb") as output:
        output.write(f"P6 {width} {height} 255\n".encode())
        output.write(image.tobytes())

    # scale and legend
    margin = 40
    legend_left = margin + width + 30
    command = ["magick", str(raster), "-bordercolor", "black", "-border", "1",
               "-background", "white", "-gravity", "northwest",
               "-splice", f"{margin}x{margin}", "-gravity", "southeast", "-splice", f"330x{margin}",
               "-gravity", "northwest", "-font", "DejaVu-Sans", "-pointsize", "14", "-fill", "black"]
    for tick in range(0, int(die[2] - die[0]) + 1, 20):
        x = margin + 1 + round(tick * scale)
        command += ["-draw", f"line {x},{margin + height + 2} {x},{margin + height + 8}",
                    "-annotate", f"+{x - 10}+{margin + height + 10}", str(tick)]
    for tick in range(0, int(die[3] - die[1]) + 1, 20):
        y = margin + 1 + height - round(tick * scale)
        command += ["-draw", f"line {margin - 8},{y} {margin - 2},{y}",
                    "-annotate", f"+{margin - 36}+{y - 8}", str(tick)]
    command += ["-annotate", f"+{legend_left}+{margin - 30}", "cells by unit, SRAMs outlined, um"]
    for index, (key, label, colour) in enumerate(UNITS + NEUTRAL):
        y = margin + index * 24
        outline = "black" if key == "srams" else "gray40"
        command += ["-fill", "rgb({},{},{})".format(*colour), "-stroke", outline,
                    "-draw", f"rectangle {legend_left},{y} {legend_left + 30},{y + 16}",
                    "-stroke", "none", "-fill", "black", "-annotate", f"+{legend_left + 40}+{y}", label]
    command.append(str(path))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"magick failed: {result.stderr.strip()[:300]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--image", required=True, help="PNG to write")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--work", required=True, help="folder for the raster")
    parser.add_argument("--target", default="images", help="make target named in the table's first line")
    parser.add_argument("--power", help="instance table of a sign-off power run of the same layout")
    arguments = parser.parse_args()

    try:
        power = read_power(arguments.power) if arguments.power else {}
        sizes, pins = read_lefs(arguments.lef)
        die, components, wires = read_def(arguments.layout, sizes)
        ports, instances = read_netlist(arguments.netlist, pins)
    except (OSError, ValueError) as error:
        fail(error)

    # netlist and layout must hold the same cells, fill and taps apart
    physical = {name for name, (master, *_) in components.items() if master.startswith(tuple(PHYSICAL))}
    instances = {name: value for name, value in instances.items() if not value[0].startswith(tuple(PHYSICAL))}
    only_layout = sorted(set(components) - physical - set(instances))
    only_netlist = sorted(set(instances) - set(components))
    if only_layout or only_netlist:
        fail(f"{len(only_layout)} cells only in the layout ({', '.join(only_layout[:3])}), "
             f"{len(only_netlist)} only in the netlist ({', '.join(only_netlist[:3])})")

    try:
        connections = Connections(ports, instances, pins)
        unit, how = assign_units(connections)
        boundaries = boundary_wires(connections, wires)
        group_rows = register_groups(components)
    except ValueError as error:
        fail(error)
    colour_of = {}
    for name, (master, *_) in components.items():
        if name in physical:
            colour_of[name] = next(kind for prefix, kind in PHYSICAL.items() if master.startswith(prefix))
        else:
            colour_of[name] = unit.get(name, "unassigned")

    members = defaultdict(list)
    for name, key in colour_of.items():
        members[key].append(name)
    empty = [label for key, label, _ in UNITS if not members[key]]
    if empty:
        fail(f"no cells found for {', '.join(empty)}")

    counts = Counter(how.values())
    counts["none"] = len(instances) - len(how)
    wire = wire_by_unit(connections, unit, wires)
    if power:
        missing = sorted(name for name in instances if name not in power)
        if missing:
            fail(f"{len(missing)} cells have no power in {arguments.power} ({', '.join(missing[:3])})")
    rows = summarize(members, components, wire, power)
    try:
        Path(arguments.work).mkdir(parents=True, exist_ok=True)
        draw(arguments.image, die, components, colour_of, arguments.work)
        write_table(arguments.table, rows, boundaries, group_rows, counts, sum(wires.values()) / 1000,
                    arguments.layout, arguments.netlist, arguments.target, arguments.power)
    except (OSError, ValueError) as error:
        fail(error)

    for key, label, _ in UNITS + NEUTRAL:
        if key in rows:
            row = rows[key]
            print(f"{label:28} {row['cells']:7,} cells {row['area']:8.1f} um2  "
                  f"centre {row['centre'][0]:6.1f} {row['centre'][1]:6.1f}  "
                  f"central x {row['central'][0]:5.1f}-{row['central'][2]:5.1f} "
                  f"y {row['central'][1]:5.1f}-{row['central'][3]:5.1f}  wire {row['wire']:6.1f} mm"
                  + (f"  power {row['power']:6.2f} mW" if row["power"] is not None else ""))
    for label, (count, mean, longest, total) in boundaries.items():
        print(f"{label:36} {count:4} pins, mean {mean:6.1f} um, longest {longest:6.1f} um")
    for label, pair, count, centre, central in group_rows:
        print(f"{label:32} {count:5} registers, centre {centre[0]:6.1f} {centre[1]:6.1f}, "
              f"central x {central[0]:5.1f}-{central[2]:5.1f} y {central[1]:5.1f}-{central[3]:5.1f}"
              + (f", SRAM pair x {pair[0]:.1f}-{pair[1]:.1f}" if pair else ""))
    print(f"unit_map: {len(instances):,} instances, {counts['none']:,} unassigned; "
          f"wrote {arguments.image} and {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
