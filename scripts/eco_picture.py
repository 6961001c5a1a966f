#!/usr/bin/env python3
"""Picture of an ECO layout: every cell in grey, new cells red, removed cells' places blue, with a close-up."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy

GREY = (205, 205, 205)
MACRO = (120, 120, 120)
ADDED = (220, 30, 30)
REMOVED = (30, 90, 230)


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


def read_components(path):
    units = 1000
    die = None
    cells = {}
    section = False
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = tuple(int(value) / units for value in match.groups())
        if line.startswith("COMPONENTS"):
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if section:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if die is None or not cells:
        raise ValueError(f"{path}: no die area or components")
    return die, cells


def raster(die, view, cells, sizes, marks, width):
    left, bottom, right, top = view
    scale = width / (right - left)
    height = int((top - bottom) * scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def paint(x, y, w, h, colour, least=1):
        x0 = int((x - left) * scale)
        y0 = int((top - y - h) * scale)
        x1 = max(x0 + least, int((x + w - left) * scale))
        y1 = max(y0 + least, int((top - y) * scale))
        image[max(y0, 0):max(min(y1, height), 0), max(x0, 0):max(min(x1, width), 0)] = colour

    for name, (master, x, y) in cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        w, h = sizes.get(master, (0.2, 0.27))
        paint(x, y, w, h, MACRO if master.startswith("fakeram") else GREY)
    least = max(3, int(0.6 * scale))
    for colour, places in marks:
        for master, x, y in places:
            w, h = sizes.get(master, (0.2, 0.27))
            paint(x, y, w, h, colour, least)
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True, help="the ECO report (added_cell and removed_cell lines)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        sizes = read_sizes(arguments.lef)
        die, cells = read_components(arguments.final)
        _, start_cells = read_components(arguments.start)
        added = [line.split()[1] for line in open(arguments.report) if line.startswith("added_cell ")]
        removed = [line.split()[1] for line in open(arguments.report) if line.startswith("removed_cell ")]
        if not added:
            raise ValueError(f"{arguments.report}: no added cells")
        added_places = [cells[name] for name in added]
        removed_places = [start_cells[name] for name in removed]
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_picture: FAIL, {error}")
        return 1

    marks = [(REMOVED, removed_places), (ADDED, added_places)]
    whole = raster(die, die, cells, sizes, marks, 900)
    xs = [x for _, x, _ in added_places + removed_places]
    ys = [y for _, _, y in added_places + removed_places]
    margin = 4.0
    view = (max(min(xs) - margin, die[0]), max(min(ys) - margin, die[1]),
            min(max(xs) + margin, die[2]), min(max(ys) + margin, die[3]))
    close = raster(die, view, cells, sizes, marks, 900)

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files = []
    for label, image in (("whole", whole), ("close", close)):
        path = work / f"eco_{label}.ppm"
        with open(path, "wb") as out:
            out.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
            out.write(image.tobytes())
        files.append(str(path))
    command = ["magick", files[0], "-bordercolor", "black", "-border", "1", files[1], "-border", "1",
               "-append", "-colors", "16", arguments.output]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"eco_picture: FAIL, magick: {result.stderr.strip()[:300]}")
        return 1
    print(f"eco_picture: {len(added)} added and {len(removed)} removed cells marked, close-up "
          f"{view[2] - view[0]:.1f} x {view[3] - view[1]:.1f} um at x {view[0]:.1f}, y {view[1]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
