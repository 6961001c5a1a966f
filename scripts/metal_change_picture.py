#!/usr/bin/env python3
"""Picture of a metal-only change: the corner of the layout that it touches, cells in grey,
spare groups in dark grey, used spares in red and the rerouted nets' wires in blue."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy

GREY = (215, 215, 215)
SPARE = (110, 110, 110)
USED = (220, 30, 30)
WIRE = (20, 70, 220)
MARGIN_UM = 4.0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, wanted):
    """Die, cells {name: (master, x, y)} and the wire segments of the wanted nets."""
    die, cells, by_net = read_layout(path, wanted)
    missing = set(wanted) - set(by_net)
    if missing:
        raise ValueError(f"{path}: no net {sorted(missing)[0]}")
    return die, cells, [segment for segments in by_net.values() for segment in segments]


def read_layout(path, wanted):
    """Die, cells and {net: wire segments} of those wanted nets that the DEF holds."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) / units for value in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.MULTILINE):
        cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    by_net = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.MULTILINE | re.DOTALL):
        name = match.group(1).replace("\\", "")
        if name not in wanted:
            continue
        segments = by_net.setdefault(name, [])
        for route in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", match.group(2)):
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", route.group(2)):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            segments += list(zip(points, points[1:]))
    return die, cells, by_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the change")
    parser.add_argument("--summary", required=True, help="the stage summary, with a 'net' line for each rerouted net")
    parser.add_argument("--spares", required=True, help="the spare list, with a state column")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        sizes = read_sizes(arguments.lef)
        nets = {line.split()[1] for line in open(arguments.summary) if line.startswith("net ")}
        if not nets:
            raise ValueError(f"{arguments.summary}: no rerouted nets")
        rows = [line.rstrip("\n").split(",") for line in open(arguments.spares) if not line.startswith("#")]
        header = rows[0]
        if "state" not in header:
            raise ValueError(f"{arguments.spares}: no state column")
        spares = {row[0]: row[header.index("state")] for row in rows[1:]}
        die, cells, segments = read_def(arguments.def_path, nets)
    except (OSError, ValueError, AttributeError) as error:
        print(f"metal_change_picture: FAIL, {error}")
        return 1

    used = [name for name, state in spares.items() if state == "used"]
    used_groups = {name.split("_")[1] for name in used}
    xs = [cells[name][1] for name in used] + [x for segment in segments for x, _ in segment]
    ys = [cells[name][2] for name in used] + [y for segment in segments for _, y in segment]
    left, bottom = max(min(xs) - MARGIN_UM, die[0]), max(min(ys) - MARGIN_UM, die[1])
    right, top = min(max(xs) + MARGIN_UM, die[2]), min(max(ys) + MARGIN_UM, die[3])
    scale = arguments.width / (right - left)
    height = int((top - bottom) * scale)
    image = numpy.full((height, arguments.width, 3), 255, dtype=numpy.uint8)

    def paint(x0, y0, x1, y1, colour, least=1):
        column0 = int((x0 - left) * scale)
        row0 = int((top - y1) * scale)
        column1 = max(column0 + least, int((x1 - left) * scale))
        row1 = max(row0 + least, int((top - y0) * scale))
        image[max(row0, 0):max(min(row1, height), 0), max(column0, 0):max(min(column1, arguments.width), 0)] = colour

    for name, (master, x, y) in cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height_um = sizes.get(master, (0.2, 0.27))
        colour = GREY
        if name.startswith("spare_") and name.split("_")[1] in used_groups:
            colour = USED if spares.get(name) == "used" else SPARE
        paint(x + 0.02, y + 0.02, x + width - 0.02, y + height_um - 0.02, colour)
    for (x0, y0), (x1, y1) in segments:
        half = 0.5 / scale
        paint(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, WIRE, 1)
    # used spares on top of the wires, at least a few pixels across
    for name in used:
        master, x, y = cells[name]
        width, height_um = sizes.get(master, (0.2, 0.27))
        paint(x, y, x + width, y + height_um, USED, 6)

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    raw = work / "metal_change.ppm"
    with open(raw, "wb") as out:
        out.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        out.write(image.tobytes())
    result = subprocess.run(["magick", str(raw), "-bordercolor", "black", "-border", "1", "-colors", "16",
                             arguments.output], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"metal_change_picture: FAIL, magick: {result.stderr.strip()[:300]}")
        return 1
    print(f"metal_change_picture: {len(used)} used spares in {len(used_groups)} groups, {len(nets)} nets, "
          f"{len(segments)} wire segments, window x {left:.1f} to {right:.1f} um, y {bottom:.1f} to {top:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
