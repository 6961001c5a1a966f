#!/usr/bin/env python3
"""Utilization, outline and pin edges of the final layout."""

import argparse
import fnmatch
import re
import sys

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
STARTING_UTILIZATION = 63.0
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
    """Die, row box, component masters and signal pins (name: box in um) of a DEF."""
    text = open(path).read()
    end = text.find("\nNETS ")
    text = text if end < 0 else text[:end]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                     text, re.MULTILINE).groups()]
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.MULTILINE)]
    if not rows:
        raise ValueError(f"{path}: no rows")
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = [min(x for x, _, _, _ in rows) / units, heights[0] / units,
            max(x + count * step for x, _, count, step in rows) / units, (heights[-1] + row_height) / units]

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
    return die, core, masters, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef)
        die, core, masters, pins = read_def(arguments.layout)
        missing = sorted({master for master in masters if master not in sizes})
        if missing:
            raise ValueError(f"no LEF size for {', '.join(missing[:3])}")
    except (OSError, ValueError, AttributeError) as error:
        print(f"floorplan_final: FAIL, {error}")
        return 1
    failures = []

    # utilization as the placement check counts it: cells, taps and macros over the core
    placed = sum(sizes[master] for master in masters if not master.startswith(FILL))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * placed / core_area
    print(f"utilization {utilization:.2f}% of the {core_area:.1f} um2 core (starting figure {STARTING_UTILIZATION:g}%)")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    aspect_ok = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
    print(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (target {ASPECT}){'' if aspect_ok else ': FAIL'}")
    if not aspect_ok:
        failures.append(f"aspect {aspect:.3f}")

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
    print(f"floorplan_final: {verdict}, aspect {aspect:.3f} (limit {ASPECT} within 1%), {on_edge} of {len(pins)} pins "
          f"on their edges, utilization {utilization:.1f}% (starting {STARTING_UTILIZATION:g}%, for the record){detail}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
