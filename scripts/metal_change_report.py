#!/usr/bin/env python3
"""Figures of a metal-only change for its run record: the used spares by group, with their
distance from a reference cell set, and the wire of the rerouted nets before and after."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_change_picture import read_layout  # noqa: E402


def wire_length(segments):
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in segments)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--summary", required=True, help="the stage summary, with a 'net' line for each rerouted net")
    parser.add_argument("--spares", required=True, help="the spare list, with state and nets columns")
    parser.add_argument("--anchor", required=True, help="prefix of the cells that distances count from")
    arguments = parser.parse_args()
    try:
        nets = [line.split()[1] for line in open(arguments.summary) if line.startswith("net ")]
        _, _, base_nets = read_layout(arguments.base, set(nets))
        _, final_cells, final_nets = read_layout(arguments.final, set(nets))
        missing = set(nets) - set(final_nets)
        if missing:
            raise ValueError(f"{arguments.final}: no net {sorted(missing)[0]}")
        rows = [line.rstrip("\n").split(",", 7) for line in open(arguments.spares) if not line.startswith("#")]
    except (OSError, ValueError) as error:
        print(f"metal_change_report: FAIL, {error}")
        return 1
    base_wire = {net: wire_length(base_nets[net]) for net in nets if net in base_nets}
    final_wire = {net: wire_length(final_nets[net]) for net in nets}

    header = rows[0]
    anchors = [(x, y) for name, (master, x, y) in final_cells.items() if name.startswith(arguments.anchor)]
    if not anchors:
        print(f"metal_change_report: FAIL, no cell named {arguments.anchor}*")
        return 1
    anchor_x = sum(x for x, _ in anchors) / len(anchors)
    anchor_y = sum(y for _, y in anchors) / len(anchors)
    groups = defaultdict(list)
    for row in rows[1:]:
        record = dict(zip(header, row))
        if record["state"] == "used":
            groups[int(record["group"])].append(record)

    print(f"reference: {len(anchors)} cells {arguments.anchor}*, centre x {anchor_x:.1f} um, y {anchor_y:.1f} um")
    print("group  x_um    y_um   distance_um  used cells")
    for group, records in sorted(groups.items(), key=lambda item: abs(float(item[1][0]["x_um"]) - anchor_x)
                                 + abs(float(item[1][0]["y_um"]) - anchor_y)):
        x = sum(float(record["x_um"]) for record in records) / len(records)
        y = sum(float(record["y_um"]) for record in records) / len(records)
        names = " ".join(record["name"].split("_", 2)[2] for record in records)
        print(f"{group:>5}  {x:6.1f}  {y:6.1f}  {abs(x - anchor_x) + abs(y - anchor_y):10.1f}   {names}")
    used = sum(len(records) for records in groups.values())
    before = sum(base_wire.values())
    after = sum(final_wire.values())
    print(f"used spare cells: {used} in {len(groups)} groups")
    print(f"rerouted nets: {len(nets)}, of which {sum(1 for net in nets if net not in base_wire)} new")
    print(f"their wire: {before:.1f} um before, {after:.1f} um after, {after - before:+.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
