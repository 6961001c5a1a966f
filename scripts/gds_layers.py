#!/usr/bin/env python3
"""GDS layers that differ between a base layout and a metal-only change of it.

Shapes of the top cell and of its via instances are compared layer by layer as
multisets; cell instances other than vias must be identical, since a metal-only
change keeps every base layer. Prints one row a layer and fails when a cell
instance differs or a file cannot be read.
"""
import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def layer_names(path):
    names = {}
    if path:
        text = open(path).read()
        for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", text):
            names[(int(number), int(datatype))] = name
    return names


def contents(path):
    """(shapes by layer, via layers by layer, other instances) of the top cell."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ValueError(f"{path} has no single top cell")
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    shapes = {key: Counter() for key in layers.values()}
    for index, key in layers.items():
        for shape in top.shapes(index).each():
            shapes[key][str(shape.polygon if not shape.is_text() else shape.text)] += 1

    via_layers = {}
    others = Counter()
    for instance in top.each_inst():
        cell = instance.cell
        name = cell.name
        placement = (name, str(instance.cplx_trans), instance.size())
        if cell.child_cells() == 0 and not name.endswith(("_L", "_SL", "_R")) and not name.startswith("fakeram"):
            if name not in via_layers:
                via_layers[name] = [layers[index] for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
            for key in via_layers[name]:
                shapes[key]["via " + str(placement)] += 1
        else:
            others[placement] += 1
    return shapes, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layer-names", help="KLayout layer properties file, for the layer names")
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layer_names)
        base_shapes, base_cells = contents(arguments.base)
        changed_shapes, changed_cells = contents(arguments.changed)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"gds_layers: FAIL, {error}")
        return 1

    print(f"{'layer':>8}  {'name':<16} {'base':>9} {'changed':>9} {'removed':>8} {'added':>8}")
    differing = []
    for key in sorted(set(base_shapes) | set(changed_shapes)):
        base = base_shapes.get(key, Counter())
        changed = changed_shapes.get(key, Counter())
        removed = sum((base - changed).values())
        added = sum((changed - base).values())
        if not base and not changed:
            continue
        label = names.get(key, "")
        print(f"{key[0]:>5}/{key[1]:<2}  {label:<16} {sum(base.values()):>9} {sum(changed.values()):>9} {removed:>8} {added:>8}")
        if removed or added:
            differing.append(label or f"{key[0]}/{key[1]}")

    moved = sum((base_cells - changed_cells).values()) + sum((changed_cells - base_cells).values())
    print(f"cell instances other than vias: {sum(base_cells.values())} in the base, {moved} differ")
    print(f"layers that differ: {', '.join(differing) if differing else 'none'}")
    if moved:
        print("gds_layers: FAIL, a cell instance differs, so the change is not metal-only")
        return 1
    print(f"gds_layers: PASS, {len(differing)} layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
