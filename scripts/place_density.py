#!/usr/bin/env python3
"""Standard-cell density of a placed layout, bin by bin over the die."""

import argparse
import math
import re
import sys

from unit_map import read_def, read_lefs

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
NOT_LOGIC = ("FILLER", "DECAP", "fakeram")


def read_rows(path):
    """Row boxes in um, and the DEF's units."""
    rows = []
    units = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = ROW.match(line)
        if match:
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            rows.append((x, y, x + count * step, y))
        if line.startswith("COMPONENTS"):
            break
    if units is None or not rows:
        raise ValueError(f"{path}: no UNITS or no ROW statements")
    return [(x0 / units, y0 / units, x1 / units, y1 / units) for x0, y0, x1, y1 in rows]


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bin", type=float, nargs=2, default=(25.0, 20.0), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--row-height", type=float, default=0.27)
    arguments = parser.parse_args()

    try:
        sizes, _ = read_lefs(arguments.lef)
        die, components, _ = read_def(arguments.layout, sizes)
        rows = read_rows(arguments.layout)
    except (OSError, ValueError) as error:
        print(f"place_density: FAIL, {error}")
        sys.exit(1)

    left, bottom, right, top = die
    columns = math.ceil((right - left) / arguments.bin[0])
    lines = math.ceil((top - bottom) / arguments.bin[1])
    step_x = (right - left) / columns
    step_y = (top - bottom) / lines
    free = [[0.0] * columns for _ in range(lines)]
    used = [[0.0] * columns for _ in range(lines)]

    # row area by bin
    for x0, y0, x1, _ in rows:
        y1 = y0 + arguments.row_height
        for line in range(lines):
            height = overlap(y0, y1, bottom + line * step_y, bottom + (line + 1) * step_y)
            if not height:
                continue
            for column in range(columns):
                free[line][column] += height * overlap(x0, x1, left + column * step_x, left + (column + 1) * step_x)

    # cell area by bin, each cell split by its overlap
    total = 0.0
    for master, x0, y0, x1, y1 in components.values():
        if master.startswith(NOT_LOGIC) or any(word in master for word in NOT_LOGIC):
            continue
        total += (x1 - x0) * (y1 - y0)
        for line in range(int((y0 - bottom) // step_y), min(lines, int((y1 - bottom) // step_y) + 1)):
            height = overlap(y0, y1, bottom + line * step_y, bottom + (line + 1) * step_y)
            for column in range(int((x0 - left) // step_x), min(columns, int((x1 - left) // step_x) + 1)):
                used[line][column] += height * overlap(x0, x1, left + column * step_x, left + (column + 1) * step_x)

    row_area = sum(map(sum, free))
    print(f"{arguments.layout}: die {right - left:.3f} x {top - bottom:.3f} um, row area {row_area:.1f} um2, "
          f"cells {total:.1f} um2, density {100 * total / row_area:.1f}%")
    print(f"bins of {step_x:.1f} x {step_y:.1f} um, density in % of each bin's row area, north at the top")
    print("y (um)      " + " ".join(f"{left + (column + 0.5) * step_x:6.0f}" for column in range(columns)))
    for line in reversed(range(lines)):
        cells = []
        for column in range(columns):
            cells.append(f"{100 * used[line][column] / free[line][column]:6.1f}" if free[line][column] > 1.0 else "     -")
        print(f"{bottom + line * step_y:5.1f}-{bottom + (line + 1) * step_y:5.1f} " + " ".join(cells))


if __name__ == "__main__":
    main()
