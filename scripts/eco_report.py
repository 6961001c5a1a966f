#!/usr/bin/env python3
"""Cells and nets that a layout ECO changed, from the start and final DEF."""

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    name = None
    parts = []
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), match.group(4), match.group(5), match.group(6))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    if name is not None:
                        nets[name] = " ".join(parts)
                    name = stripped[2:].split(None, 1)[0]
                    parts = [stripped[2 + len(name):]]
                else:
                    parts.append(stripped)
    if name is not None:
        nets[name] = " ".join(parts)
    if not cells or not nets:
        raise ValueError(f"{path}: no components or nets read")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--clock-prefix", default="clknet")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        start_cells, start_nets = read_def(arguments.start)
        final_cells, final_nets = read_def(arguments.final)
    except (OSError, ValueError) as error:
        print(f"eco_report: FAIL, {error}")
        return 1

    def kind(name, master):
        return "fill" if FILL.match(master) and name.startswith("FILLER") else "cell"

    added = {"cell": [], "fill": []}
    removed = {"cell": [], "fill": []}
    resized = {"cell": [], "fill": []}
    moved = {"cell": [], "fill": []}
    for name, (master, x, y, orient) in final_cells.items():
        group = kind(name, master)
        if name not in start_cells:
            added[group].append(f"{name} {master}")
            continue
        old_master, old_x, old_y, old_orient = start_cells[name]
        if (old_x, old_y, old_orient) != (x, y, orient):
            moved[group].append(f"{name} {master} ({old_x} {old_y} {old_orient}) -> ({x} {y} {orient})")
        if old_master != master:
            resized[group].append(f"{name} {old_master} {master}")
    for name, (master, _, _, _) in start_cells.items():
        if name not in final_cells:
            removed[kind(name, master)].append(f"{name} {master}")

    rerouted = sorted(name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    clock_changed = [name for name in rerouted + gone_nets if name.startswith(arguments.clock_prefix)]

    figures = [
        ("cells_added", len(added["cell"])), ("cells_removed", len(removed["cell"])),
        ("cells_resized", len(resized["cell"])), ("cells_moved", len(moved["cell"])),
        ("fill_added", len(added["fill"])), ("fill_removed", len(removed["fill"])),
        ("fill_resized", len(resized["fill"])), ("fill_moved", len(moved["fill"])),
        ("nets_rerouted", len(rerouted)), ("nets_added", len(new_nets)), ("nets_removed", len(gone_nets)),
        ("clock_nets_changed", len(clock_changed)),
    ]
    with open(arguments.output, "w") as out:
        out.write(f"# ECO changes: {arguments.start} -> {arguments.final}\n")
        for key, value in figures:
            out.write(f"{key} {value}\n")
        for label, groups in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for group in ("cell", "fill"):
                for line in sorted(groups[group]):
                    out.write(f"{label}_{group} {line}\n")
        for name in rerouted:
            out.write(f"rerouted {name}\n")
        for name in new_nets:
            out.write(f"net_added {name}\n")
        for name in gone_nets:
            out.write(f"net_removed {name}\n")
        for name in clock_changed:
            out.write(f"clock_net_changed {name}\n")
    print("eco_report: " + ", ".join(f"{key} {value}" for key, value in figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
