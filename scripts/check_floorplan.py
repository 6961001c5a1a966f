#!/usr/bin/env python3
"""Hold the placed block and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.015
ASPECT_TOLERANCE = 0.01
GRID_TOLERANCE_UM = 0.001
CLOCK_PIN_TOLERANCE_UM = 2.0
SRAM_PIN_REACH_UM = 6.0
NORTH_EDGE_TOLERANCE_UM = 0.3
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SECTIONS = ["runs", "kit", "floorplan", "SRAM row", "pins", "taps and rows", "power grid", "scan", "placement"]
TECH_LEF = "asap7_tech_1x_201209.lef"
DEF_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                "NONDEFAULTRULES", "PINPROPERTIES", "FILLS", "STYLES", "PROPERTYDEFINITIONS"}


class CheckError(Exception):
    pass


# settings

def read_settings(paths):
    """The flow's `set NAME VALUE` lines, by name, from one file or several in order, a later file
    overriding an earlier one; every other line must be a comment or blank."""
    if isinstance(paths, str):
        paths = [paths]
    settings = {}
    sections = []
    for path in paths:
        read_settings_file(path, settings, sections)
    missing = [section for section in SECTIONS if section not in sections]
    if missing:
        raise CheckError(f"{', '.join(paths)}: sections missing: {', '.join(missing)}")
    return settings


def read_settings_file(path, settings, sections):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    pending = None
    for number, line in enumerate(open(path), 1):
        if pending is not None:
            name, value, first = pending
            value += "\n" + line.rstrip("\n")
            if value.count("{") == value.count("}"):
                settings[name] = value.strip()
                pending = None
            else:
                pending = (name, value, first)
            continue
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("#"):
            sections.append(stripped[1:].strip())
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.+)", stripped)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{stripped}'")
        name, value = match.groups()
        if value.count("{") != value.count("}"):
            pending = (name, value, number)
            continue
        settings[name] = value.strip()
    if pending is not None:
        raise CheckError(f"{path}:{pending[2]}: '{pending[0]}' has unbalanced braces")


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting '{name}' missing")
    value = settings[name]
    if value.startswith("{") and value.endswith("}"):
        return value[1:-1]
    value = re.sub(r"\$::env\((\w+)\)", lambda match: env_value(match.group(1)), value)
    value = re.sub(r"\$\{?(\w+)\}?", lambda match: setting(settings, match.group(1)), value)
    return value


def env_value(name):
    if name not in os.environ:
        raise CheckError(f"environment variable {name} is not set")
    return os.environ[name]


def words(value):
    return value.split()


def number(settings, name):
    try:
        return float(setting(settings, name))
    except ValueError:
        raise CheckError(f"setting '{name}' is not a number: {settings[name]}")


# LEF: sizes and pin directions

def read_lef(path, masters):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    macro = pin = None
    for line in open(path):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "MACRO":
            macro = masters.setdefault(tokens[1], {"size": None, "pins": {}, "class": None})
        elif macro is None:
            continue
        elif tokens[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(tokens[1:]).rstrip(" ;")
        elif tokens[0] == "SIZE":
            macro["size"] = (float(tokens[1]), float(tokens[3]))
        elif tokens[0] == "PIN":
            pin = tokens[1]
        elif tokens[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin] = tokens[1]
        elif tokens[0] == "END" and len(tokens) > 1:
            if tokens[1] == pin:
                pin = None
            elif macro is not None and len(tokens) > 1 and tokens[1] in masters and masters[tokens[1]] is macro:
                macro = None


def read_site(paths, name):
    """Width and height of the named site, from the first of the LEFs that defines it."""
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: missing")
        inside = False
        for line in open(path):
            tokens = line.split()
            if tokens[:2] == ["SITE", name]:
                inside = True
            elif inside and tokens[:1] == ["SIZE"]:
                return float(tokens[1]), float(tokens[3])
            elif inside and tokens[:2] == ["END", name]:
                break
    raise CheckError(f"no LEF defines site {name}")


def read_abstract(path):
    """Size and signal pins (name: layer and box in um) of the released abstract."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.MULTILINE | re.DOTALL):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shape = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if not shape:
            raise CheckError(f"{path}: no shape for pin {name}")
        pins[name] = (shape.group(1), tuple(float(value) for value in shape.groups()[1:]))
    if not pins:
        raise CheckError(f"{path}: no signal pins")
    return (float(size.group(1)), float(size.group(2))), pins


# DEF

# a pin shape's corner turned by the pin's orientation
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}


class Def:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"{path}: missing")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.parse(open(path).read())
        for section, found in [("UNITS", self.units), ("DIEAREA", self.die), ("COMPONENTS", self.components),
                               ("PINS", self.pins), ("ROW", self.rows)]:
            if not found:
                raise CheckError(f"{path}: no {section}")

    def parse(self, text):
        section = None
        for statement in re.split(r";\s*\n|;\s*$", text):
            tokens = statement.split()
            if tokens[:1] == ["END"] and len(tokens) >= 2 and tokens[1] in DEF_SECTIONS:
                section = None
                tokens = tokens[2:]
            if not tokens:
                continue
            if tokens[0] in DEF_SECTIONS and len(tokens) == 2 and tokens[1].isdigit():
                section = tokens[0]
                continue
            if section is None:
                self.header(tokens)
            elif section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.pin(tokens)
            elif section == "NETS":
                self.net(tokens)
            elif section == "BLOCKAGES":
                self.blockages.append(tokens)

    def scale(self, value):
        return int(value) / self.units

    def header(self, tokens):
        if tokens[0] == "UNITS":
            self.units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(tokens))
            if len(points) != 2:
                raise CheckError(f"{self.path}: DIEAREA is not a rectangle")
            (x0, y0), (x1, y1) = points
            self.die = tuple(self.scale(value) for value in (x0, y0, x1, y1))
        elif tokens[0] == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            x, y = self.scale(tokens[3]), self.scale(tokens[4])
            count = int(tokens[7])
            step = self.scale(tokens[11]) if len(tokens) > 11 else 0.0
            self.rows.append((x, y, x + count * step, tokens[2]))

    def component(self, tokens):
        if tokens[0] != "-":
            raise CheckError(f"{self.path}: cannot read component '{' '.join(tokens[:4])}'")
        name, master = tokens[1], tokens[2]
        place = None
        status = None
        for key in ("PLACED", "FIXED", "COVER"):
            if f"+ {key}" in " ".join(tokens):
                at = tokens.index(key)
                place = (self.scale(tokens[at + 2]), self.scale(tokens[at + 3]), tokens[at + 5])
                status = key
        self.components[name] = {"master": master, "place": place, "status": status}

    def pin(self, tokens):
        text = " ".join(tokens)
        name = tokens[1]
        net = re.search(r"\+ NET (\S+)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        box = None
        if shape and place and place.group(3) in TURNS:
            corners = [TURNS[place.group(3)](int(x), int(y)) for x, y in (shape.groups()[:2], shape.groups()[2:])]
            x, y = int(place.group(1)), int(place.group(2))
            box = tuple(self.scale(value) for value in (
                x + min(cx for cx, _ in corners), y + min(cy for _, cy in corners),
                x + max(cx for cx, _ in corners), y + max(cy for _, cy in corners)))
        self.pins[name] = {
            "direction": direction.group(1) if direction else None,
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "place": (self.scale(place.group(1)), self.scale(place.group(2))) if place else None,
            "box": box,
            "use": use.group(1) if use else "SIGNAL",
        }

    def net(self, tokens):
        if tokens[0] != "-":
            raise CheckError(f"{self.path}: cannot read net '{' '.join(tokens[:4])}'")
        name = tokens[1]
        text = " ".join(tokens)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
        self.nets[name] = {"pins": connections, "layers": layers}


def unescape(name):
    return name.replace("\\", "")


# checks

class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, condition, text):
        (self.passes if condition else self.failures).append(text)


def check_outline(settings, floorplan, masters, site_width, report):
    x0, y0, x1, y1 = floorplan.die
    width, height = x1 - x0, y1 - y0
    margin = number(settings, "core_margin")
    core_area = (width - 2 * margin) * (height - 2 * margin)
    area = 0.0
    for name, component in floorplan.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"{floorplan.path}: no LEF for {component['master']} ({name})")
        if master["class"] and ("WELLTAP" in master["class"] or "SPACER" in master["class"]):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / core_area

    # A derivative outline keeps the release's height and has a width and area
    # limit in place of the aspect and starting utilization.
    if "outline_max_area" in settings:
        release_height = number(settings, "die_height")
        max_width = number(settings, "outline_max_width")
        max_area = number(settings, "outline_max_area")
        sites = (width - 2 * margin) / site_width
        on_grid = abs(sites - round(sites)) * site_width <= GRID_TOLERANCE_UM
        report.check(abs(height - release_height) <= GRID_TOLERANCE_UM,
                     f"die {height:.3f} um high (the release's {release_height:.3f})")
        report.check(width <= max_width + GRID_TOLERANCE_UM and on_grid,
                     f"die {width:.3f} um wide, at most {max_width:.3f}, {sites:.2f} sites of {site_width} um "
                     f"between {margin} um margins")
        report.check(width * height <= max_area,
                     f"die area {width * height:.1f} um2, at most {max_area:.1f} "
                     f"(starting utilization {100 * utilization:.1f}%, for the record)")
        return margin

    aspect = number(settings, "aspect_ratio")
    report.check(abs(width / height - aspect) <= aspect * ASPECT_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (target {aspect})")
    target = number(settings, "target_utilization")
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * utilization:.1f}% of the core, cells and SRAMs (target {100 * target:.0f}%)")
    return margin


def check_srams(settings, placed, masters, margin, report):
    cell = setting(settings, "sram_cell")
    pattern = re.compile(setting(settings, "sram_index_pattern"))
    stride = int(number(settings, "sram_line_stride"))
    halo = number(settings, "sram_halo")
    width, height = masters[cell]["size"]
    srams = {}
    for name, component in placed.components.items():
        if component["master"] != cell:
            continue
        match = pattern.search(unescape(name))
        if not match or component["place"] is None:
            report.check(False, f"SRAM {name} has no index or no place")
            continue
        srams[int(match.group(1))] = (name, component["place"])
    report.check(sorted(srams) == list(range(2 * stride)), f"{len(srams)} SRAMs with indexes 0 to {2 * stride - 1}")
    if sorted(srams) != list(range(2 * stride)):
        return []
    core_top = placed.die[3] - margin
    boxes = []
    previous_right = None
    for slice_index in range(stride):
        left_name, (left_x, left_y, left_orient) = srams[slice_index]
        right_name, (right_x, right_y, right_orient) = srams[slice_index + stride]
        report.check(left_orient == "S" and right_orient == "FS",
                     f"slice {slice_index}: line 0 in R180 and line 1 in MX (found {left_orient}, {right_orient})")
        report.check(right_x > left_x + width, f"slice {slice_index}: line 0 west of line 1, pin edges facing")
        tops = (left_y + height, right_y + height)
        report.check(all(abs(top - core_top) <= NORTH_EDGE_TOLERANCE_UM and top <= placed.die[3] for top in tops),
                     f"slice {slice_index}: both SRAMs along the north edge of the core")
        if previous_right is not None:
            report.check(left_x >= previous_right - 0.001, f"slice {slice_index} lies east of slice {slice_index - 1}")
        previous_right = right_x + width
        for x, y in ((left_x, left_y), (right_x, right_y)):
            boxes.append((x, y, x + width, y + height))
    # In R180 and MX the clock, enable and address pins sit at the bottom edge.
    clock_pin_height = height - 41.376
    report.check(clock_pin_height + halo <= SRAM_PIN_REACH_UM,
                 f"SRAM clock pin {clock_pin_height + halo:.1f} um from the logic below (at most {SRAM_PIN_REACH_UM})")
    return [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in boxes]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_keepouts(settings, placed, masters, keepouts, report):
    cell = setting(settings, "sram_cell")
    row_height = 0.27
    rows_inside = [row for row in placed.rows
                   if any(overlaps((row[0], row[1], row[2], row[1] + row_height), box) for box in keepouts)]
    report.check(not rows_inside, f"no row inside an SRAM halo ({len(rows_inside)} found)")
    inside = []
    for name, component in placed.components.items():
        if component["master"] == cell or component["place"] is None:
            continue
        x, y, orient = component["place"]
        width, height = masters[component["master"]]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if any(overlaps((x, y, x + width, y + height), box) for box in keepouts):
            inside.append(name)
    report.check(not inside, f"no cell inside an SRAM or its halo ({len(inside)} found{': ' + inside[0] if inside else ''})")


def check_pins(settings, placed, report):
    x0, y0, x1, y1 = placed.die
    edges = {"pins_west": ("west", lambda x, y: abs(x - x0) < 0.5),
             "pins_east": ("east", lambda x, y: abs(x - x1) < 0.5),
             "pins_south": ("south", lambda x, y: abs(y - y0) < 0.5)}
    signal_pins = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for key, (edge, on_edge) in edges.items():
        patterns = words(setting(settings, key))
        names = [name for name in signal_pins if any(fnmatch.fnmatchcase(unescape(name), p) for p in patterns)]
        claimed.update(names)
        wrong = [name for name in names if signal_pins[name]["place"] is None or not on_edge(*signal_pins[name]["place"])]
        report.check(names and not wrong,
                     f"{len(names)} pins on the {edge} edge ({', '.join(patterns)}){': ' + wrong[0] + ' is not' if wrong else ''}")
    clock = setting(settings, "clock_pin")
    place = signal_pins.get(clock, {}).get("place")
    middle = (x0 + x1) / 2
    report.check(place is not None and abs(place[1] - y0) < 0.5 and abs(place[0] - middle) <= CLOCK_PIN_TOLERANCE_UM,
                 f"{clock} at the middle of the south edge ({place})")
    claimed.add(clock)
    others = sorted(set(signal_pins) - claimed)
    report.check(not others, f"every signal pin has an edge{': ' + ', '.join(others[:4]) if others else ''}")
    high = [name for name, pin in signal_pins.items() if pin["layer"] not in SIGNAL_LAYERS]
    report.check(not high, f"signal pins on M1 to M7 only{': ' + high[0] if high else ''}")
    supplies = [pin for pin in placed.pins.values() if pin["use"] in ("POWER", "GROUND")]
    top_layer = f"M{max(int(layer[1:]) for layer in SIGNAL_LAYERS) + 2}"
    report.check(supplies and all(pin["layer"] == top_layer for pin in supplies),
                 f"supply pins on {top_layer} ({len(supplies)} found)")


def check_abstract_pins(settings, placed, report):
    (abstract_width, abstract_height), abstract = read_abstract(setting(settings, "released_abstract"))
    x0, y0, x1, y1 = placed.die
    report.check(abs(abstract_height - (y1 - y0)) <= GRID_TOLERANCE_UM,
                 f"released abstract {abstract_height} um high, as the die")
    signal_pins = {unescape(name): pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(abstract) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(abstract))
    report.check(not missing and not extra, f"the {len(abstract)} signal pins of the released abstract, and no other"
                 + (f" (missing {', '.join(missing[:3])})" if missing else "")
                 + (f" (not in it {', '.join(extra[:3])})" if extra else ""))

    def centre(box):
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def near(a, b):
        return abs(a - b) <= GRID_TOLERANCE_UM

    # The side comes from the abstract. West pins stay where they are, east
    # pins keep their height and their distance from the east edge, and south
    # pins keep their order. A die as wide as the abstract keeps every place.
    sides = defaultdict(list)
    for name, (layer, box) in abstract.items():
        if box[0] <= GRID_TOLERANCE_UM:
            sides["west"].append(name)
        elif box[2] >= abstract_width - GRID_TOLERANCE_UM:
            sides["east"].append(name)
        elif box[1] <= GRID_TOLERANCE_UM:
            sides["south"].append(name)
        else:
            sides["none"].append(name)
    report.check(not sides["none"], f"every pin of the released abstract on its west, east or south edge"
                 + (f": {sides['none'][0]} is not" if sides["none"] else ""))
    full_width = near(x1 - x0, abstract_width)
    for side in ("west", "east", "south"):
        names = sorted(name for name in sides[side] if name in signal_pins)
        wrong = []
        for name in names:
            layer, (ax0, ay0, ax1, ay1) = abstract[name]
            pin = signal_pins[name]
            if pin["box"] is None or pin["layer"] != layer:
                wrong.append(name)
                continue
            bx0, by0, bx1, by1 = pin["box"]
            same_size = near(bx1 - bx0, ax1 - ax0) and near(by1 - by0, ay1 - ay0)
            if side == "west":
                in_place = near(bx0, x0 + ax0) and near(by0, y0 + ay0)
            elif side == "east":
                in_place = near(x1 - bx1, abstract_width - ax1) and near(by0, y0 + ay0)
            else:
                in_place = near(by0, y0 + ay0) and (not full_width or near(bx0, x0 + ax0))
            if not same_size or not in_place:
                wrong.append(name)
        rule = {"west": "at the abstract's places",
                "east": "at the abstract's heights and distance from the east edge",
                "south": "at the abstract's places" if full_width else "at the abstract's distance from the south edge"}
        report.check(names and not wrong, f"{len(names)} {side} pins {rule[side]}, on the same layer and size"
                     + (f" ({len(wrong)} not, the first {wrong[0]})" if wrong else ""))

    south = [name for name in sides["south"] if name in signal_pins and signal_pins[name]["box"] is not None]
    abstract_order = sorted(south, key=lambda name: centre(abstract[name][1])[0])
    placed_order = sorted(south, key=lambda name: centre(signal_pins[name]["box"])[0])
    first = next((index for index, (a, b) in enumerate(zip(abstract_order, placed_order)) if a != b), None)
    report.check(south and first is None, f"{len(south)} south pins in the abstract's order from west to east"
                 + (f" (position {first}: {placed_order[first]} where the abstract has {abstract_order[first]})"
                    if first is not None else ""))


def check_layers(settings, placed, report):
    for key in ("signal_layers", "clock_layers"):
        low, _, high = setting(settings, key).partition("-")
        report.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and int(low[1:]) <= int(high[1:]),
                     f"{key} {low}-{high} within M1 to M7")
    routed_high = [name for name, net in placed.nets.items() if net["layers"] - set(SIGNAL_LAYERS)]
    report.check(not routed_high, f"no signal wire above M7{': ' + routed_high[0] if routed_high else ''}")


def check_chains(settings, placed, masters, chains_file, report):
    count = int(number(settings, "scan_chains"))
    fabric_chain = int(number(settings, "scan_fabric_chain"))
    fabric_clock = setting(settings, "scan_fabric_clock")
    core_clock = setting(settings, "clock_pin")
    first_stage = setting(settings, "scan_sync_first_stage")
    if not placed.nets:
        raise CheckError(f"{placed.path}: no NETS")
    if not os.path.isfile(chains_file):
        raise CheckError(f"{chains_file}: missing")

    pin_net = {}
    net_loads = defaultdict(list)
    net_driver = {}
    for net, data in placed.nets.items():
        for instance, pin in data["pins"]:
            if instance == "PIN":
                pin_net[pin] = net
                if placed.pins.get(pin, {}).get("direction") == "INPUT":
                    net_driver[net] = ("PIN", pin)
                else:
                    net_loads[net].append(("PIN", pin))
                continue
            master = masters.get(placed.components[instance]["master"]) if instance in placed.components else None
            if master is None:
                raise CheckError(f"{placed.path}: net {net} names unknown instance {instance}")
            if master["pins"].get(pin) == "OUTPUT":
                net_driver[net] = (instance, pin)
            else:
                net_loads[net].append((instance, pin))
    instance_pins = defaultdict(dict)
    for net, data in placed.nets.items():
        for instance, pin in data["pins"]:
            instance_pins[instance][pin] = net

    def clock_of(instance):
        net = instance_pins[instance].get("CLK")
        for _ in range(32):
            driver = net_driver.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return unescape(pin)
            master = placed.components[source]["master"]
            if master.startswith("ICG"):
                net = instance_pins[source].get("CLK")
            elif re.match(r"(CK)?(BUF|INV)|HB", master):
                net = instance_pins[source].get("A")
            else:
                return None
        return None

    lockup = setting(settings, "scan_lockup_name")

    def is_lockup(instance):
        return fnmatch.fnmatchcase(unescape(instance), lockup)

    def loads_through_buffers(net, depth=0):
        found = []
        for instance, pin in net_loads.get(net, []):
            if instance != "PIN" and re.match(r"(CK)?(BUF|INV)|HB", placed.components[instance]["master"]) and depth < 64:
                found += loads_through_buffers(instance_pins[instance].get("Y"), depth + 1)
            elif instance != "PIN" and is_lockup(instance) and pin == "D" and depth < 64:
                found += loads_through_buffers(instance_pins[instance].get("Q"), depth + 1)
            else:
                found.append((instance, pin))
        return found

    def gate_of(instance):
        net = instance_pins[instance].get("CLK")
        for _ in range(32):
            driver = net_driver.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return unescape(pin)
            master = placed.components[source]["master"]
            if master.startswith("ICG"):
                return source
            if re.match(r"(CK)?(BUF|INV)|HB", master):
                net = instance_pins[source].get("A")
            else:
                return None
        return None

    spare = setting(settings, "spare_name")
    spares = {name for name, component in placed.components.items()
              if component["master"].startswith("SDFH") and fnmatch.fnmatchcase(unescape(name), spare)}
    flops = {name for name, component in placed.components.items() if component["master"].startswith("SDFH")} - spares
    def tied_low(name):
        driver = net_driver.get(instance_pins[name].get("CLK"))
        return driver is not None and driver[0] != "PIN" and placed.components[driver[0]]["master"].startswith("TIELO")

    report.check(all(tied_low(name) for name in spares),
                 f"{len(spares)} spare flip-flops, each clocked from a tie-low cell")
    plain = [name for name, component in placed.components.items()
             if re.match(r"DFF|DHL|DLL", component["master"]) and not is_lockup(name)]
    report.check(not plain, f"every flip-flop is a scan cell and every latch a scan lockup ({len(plain)} not)")
    seen = set()
    for chain in range(count):
        net = pin_net.get(f"scan_in[{chain}]")
        order = []
        reaches_out = False
        while net is not None and len(order) <= len(flops):
            loads = loads_through_buffers(net)
            follow = [instance for instance, pin in loads if pin == "SI" and instance in flops]
            reaches_out = any(instance == "PIN" and unescape(pin) == f"scan_out[{chain}]" for instance, pin in loads)
            if len(follow) != 1 or reaches_out:
                break
            order.append(follow[0])
            net = instance_pins[follow[0]].get("QN")
        clocks = {clock_of(instance) for instance in order}
        expected = fabric_clock if chain == fabric_chain else core_clock
        report.check(order and reaches_out, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(order)} flip-flops")
        report.check(clocks == {expected}, f"chain {chain}: one clock, {expected} ({', '.join(sorted(map(str, clocks)))})")
        gates = [gate_of(instance) for instance in order]
        runs = [gate for index, gate in enumerate(gates) if index == 0 or gate != gates[index - 1]]
        report.check(len(runs) == len(set(runs)),
                     f"chain {chain}: the flip-flops behind each of its {len(set(runs))} clock gates follow each other")
        if order:
            report.check(not any(fnmatch.fnmatchcase(unescape(order[-1]), pattern) for pattern in first_stage.split()),
                         f"chain {chain}: does not end on a synchronizer's first stage")
        seen.update(order)
    report.check(seen == flops, f"every scan flip-flop is on a chain ({len(flops) - len(seen & flops)} left out)")

    # A lockup latch must drive scan inputs and nothing else.
    lockups = [name for name in placed.components if is_lockup(name)]
    stray = [name for name in lockups if not instance_pins[name].get("Q") or any(
        instance == "PIN" or pin != "SI" or not placed.components[instance]["master"].startswith("SDFH")
        for instance, pin in loads_through_buffers(instance_pins[name].get("Q")))]
    report.check(not stray, f"each of the {len(lockups)} lockup latches drives scan inputs alone ({len(stray)} not"
                 + (f", the first {unescape(stray[0])}" if stray else "") + ")")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", nargs="+", action="extend", required=True,
                        help="flow settings, the release's first and then a layout's own, which override it")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--placed", required=True, help="placed (or routed) DEF")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.config)
        lef_dir = os.path.join(setting(settings, "platform_dir"), "lef")
        masters = {}
        read_lef(os.path.join(lef_dir, TECH_LEF), masters)
        cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
                     for flavour in (setting(settings, "vt_base"), setting(settings, "vt_fast"))]
        for path in cell_lefs:
            read_lef(path, masters)
        read_lef(os.path.join(lef_dir, setting(settings, "sram_cell") + ".lef"), masters)
        floorplan = Def(arguments.floorplan)
        placed = Def(arguments.placed)
        site_width, _ = read_site(cell_lefs, setting(settings, "site"))
        margin = check_outline(settings, floorplan, masters, site_width, report)
        keepouts = check_srams(settings, placed, masters, margin, report)
        check_keepouts(settings, placed, masters, keepouts, report)
        check_pins(settings, placed, report)
        check_abstract_pins(settings, placed, report)
        check_layers(settings, placed, report)
        check_chains(settings, placed, masters, arguments.chains, report)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {error}")
        print("floorplan check: FAIL (could not complete)")
        return 1

    for text in report.passes:
        print(f"ok   {text}")
    for text in report.failures:
        print(f"FAIL {text}")
    verdict = "PASS" if not report.failures else f"FAIL ({len(report.failures)} of {len(report.passes) + len(report.failures)})"
    print(f"floorplan check: {verdict}")
    return 0 if not report.failures else 1


if __name__ == "__main__":
    sys.exit(main())
