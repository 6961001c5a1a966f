#!/usr/bin/env python3
"""Utilization, outline and pin edges of the final layout."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, number, read_settings, read_site, setting  # noqa: E402

ASPECT_TOLERANCE = 0.01
GRID_TOLERANCE_UM = 0.001
EDGE_REACH_UM = 0.05
# clk_core may sit this share of the die width away from the middle of the south edge
CLOCK_PIN_OFFSET = 0.01
EDGES = [
    ("west", ["pix_*", "rec_*"]),
    ("east", ["dec_*"]),
    ("south", ["ahb_*", "scan_*", "rst_core_n", "hresetn", "hclk", "clk_core"]),
]
FILL = ("FILLER", "DECAP")
# a pin shape's corner turned by the pin's orientation
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = float(fields[1]) * float(fields[3])
    return sizes


def read_def(path):
    """Die, component masters and signal pins (name: box in um) of a DEF."""
    text = open(path).read()
    end = text.find("\nNETS ")
    text = text if end < 0 else text[:end]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                     text, re.MULTILINE).groups()]

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.MULTILINE)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{path}: {len(masters)} components read of {section.group(1)}")

    pins = {}
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*- (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not name or not shape or not place:
            raise ValueError(f"{path}: cannot read pin '{' '.join(statement.split()[:4])}'")
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        x0, y0, x1, y1 = map(int, shape.groups())
        corners = [TURNS[orient](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
        pins[name.group(1).replace("\\", "")] = (
            (x + min(cx for cx, _ in corners)) / units, (y + min(cy for _, cy in corners)) / units,
            (x + max(cx for cx, _ in corners)) / units, (y + max(cy for _, cy in corners)) / units)
    return die, masters, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", nargs="+", action="extend", required=True,
                        help="flow settings, the release's first and then a layout's own, which override it")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        margin = number(settings, "core_margin")
        site_width, _ = read_site(arguments.lef, setting(settings, "site"))
        derivative = "outline_max_area" in settings
        if derivative:
            release_height = number(settings, "die_height")
            max_width = number(settings, "outline_max_width")
            max_area = number(settings, "outline_max_area")
        else:
            target_aspect = number(settings, "aspect_ratio")
            starting = 100 * number(settings, "target_utilization")
        sizes = read_lef_sizes(arguments.lef)
        die, masters, pins = read_def(arguments.layout)
        missing = sorted({master for master in masters if master not in sizes})
        if missing:
            raise ValueError(f"no LEF size for {', '.join(missing[:3])}")
    except (CheckError, OSError, ValueError, AttributeError) as error:
        print(f"floorplan_final: FAIL, {error}")
        return 1
    failures = []

    # Utilization as the placement check counts it: cells, taps and macros over
    # the core. The core is taken from the die and its margin, because a die
    # too narrow for rows beside the SRAMs has none above the logic.
    placed = sum(sizes[master] for master in masters if not master.startswith(FILL))
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    utilization = 100 * placed / core_area
    print(f"utilization {utilization:.2f}% of the {core_area:.1f} um2 core"
          + ("" if derivative else f" (starting figure {starting:g}%)"))

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if derivative:
        sites = (width - 2 * margin) / site_width
        height_ok = abs(height - release_height) <= GRID_TOLERANCE_UM
        on_grid = abs(sites - round(sites)) * site_width <= GRID_TOLERANCE_UM
        width_ok = width <= max_width + GRID_TOLERANCE_UM and on_grid
        area_ok = width * height <= max_area
        print(f"die height {height:.3f} um (the release's {release_height:.3f}){'' if height_ok else ': FAIL'}")
        print(f"die width {width:.3f} um, at most {max_width:.3f}, {sites:.2f} sites of {site_width} um "
              f"between {margin} um margins{'' if width_ok else ': FAIL'}")
        print(f"die area {width * height:.1f} um2, at most {max_area:.1f}{'' if area_ok else ': FAIL'}")
        if not height_ok:
            failures.append(f"height {height:.3f} um")
        if not width_ok:
            failures.append(f"width {width:.3f} um")
        if not area_ok:
            failures.append(f"area {width * height:.1f} um2")
        outline = (f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2 (limits {release_height} um high, "
                   f"at most {max_width} um wide and {max_area} um2)")
        record = f"utilization {utilization:.1f}%"
    else:
        aspect = width / height
        aspect_ok = abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE
        print(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (target {target_aspect})"
              f"{'' if aspect_ok else ': FAIL'}")
        if not aspect_ok:
            failures.append(f"aspect {aspect:.3f}")
        outline = f"aspect {aspect:.3f} (limit {target_aspect} within 1%)"
        record = f"utilization {utilization:.1f}% (starting {starting:g}%, for the record)"

    # pin edges
    touches = {"west": lambda box: box[0] <= die[0] + EDGE_REACH_UM,
               "east": lambda box: box[2] >= die[2] - EDGE_REACH_UM,
               "south": lambda box: box[1] <= die[1] + EDGE_REACH_UM}
    claimed = set()
    misplaced = 0
    for edge, patterns in EDGES:
        names = sorted(name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        wrong = [name for name in names if not touches[edge](pins[name])]
        claimed.update(names)
        print(f"{edge} edge: {len(names) - len(wrong)} of {len(names)} pins ({', '.join(patterns)})"
              f"{': FAIL, ' + ', '.join(wrong[:4]) if wrong or not names else ''}")
        misplaced += len(wrong)
        if wrong or not names:
            failures.append(f"pins off the {edge} edge: {len(wrong)}")
    unclaimed = sorted(set(pins) - claimed)
    if unclaimed:
        print(f"pins without an edge: FAIL, {', '.join(unclaimed[:4])}")
        failures.append(f"pins without an edge: {len(unclaimed)}")

    clock = pins.get("clk_core")
    offset = (clock[0] + clock[2]) / 2 - (die[0] + die[2]) / 2 if clock else float("inf")
    clock_ok = abs(offset) <= CLOCK_PIN_OFFSET * width
    print(f"clk_core {offset:+.3f} um from the middle of the south edge (at most {CLOCK_PIN_OFFSET * width:.2f})"
          f"{'' if clock_ok else ': FAIL'}")
    if not clock_ok:
        failures.append(f"clk_core {offset:+.2f} um off the middle")

    verdict = "PASS" if not failures else "FAIL"
    detail = f": {', '.join(failures)}" if failures else ""
    on_edge = len(pins) - misplaced - len(unclaimed)
    print(f"floorplan_final: {verdict}, {outline}, {on_edge} of {len(pins)} pins on their edges, {record}{detail}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
