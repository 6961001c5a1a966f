#!/usr/bin/env python3
"""Spare cells of the final layout against the flow settings and the placed layout.

Every group must hold the settings' cells and its two tie cells, at the place
and orientation that placement gave it, fixed, clear of the SRAMs and their
halo. A free spare has every input on its own group's tie cells and every
output open; a spare that a metal-only change uses drives a load, and none of
its inputs is open or on another group's tie. With --list the script also
writes the table of spare cells for the hand-off, each marked free or used.
"""
import argparse
import csv
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, Def, Report, number, read_lef, read_settings, setting, unescape  # noqa: E402

# The groups stand at most this far apart, in x and in y, and no further from
# the edge of the standard-cell area.
GRID_LIMIT_UM = 30.0
# every standard cell lies within this Manhattan distance of a group's centre
REACH_LIMIT_UM = 20.0
# share of the standard-cell area, in percent
AREA_SHARE = (0.8, 1.5)
GROUP = re.compile(r"^spare_(\d+)_(\w+?)(_\d+)?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", nargs="+", action="extend", required=True,
                        help="flow settings, the release's first and then a layout's own, which override it")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage, where the spares were made")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", help="final netlist, which must hold every spare cell too")
    parser.add_argument("--list", help="write the table of spare cells here")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.config)
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        placed = Def(arguments.placed)
        final = Def(arguments.final)
        pattern = setting(settings, "spare_name")
        expected = Counter()
        cells = setting(settings, "spare_cells").split()
        for master, count in zip(cells[0::2], cells[1::2]):
            expected[master] += int(count)
        tie_high = setting(settings, "spare_tie_high")
        tie_low = setting(settings, "spare_tie_low")
        expected[tie_high] += 1
        expected[tie_low] += 1
        high_patterns = setting(settings, "spare_tie_high_cells").split()
        sram_cell = setting(settings, "sram_cell")
        halo = number(settings, "sram_halo")
    except (CheckError, OSError, ValueError) as error:
        print(f"spare_cells: FAIL, {error}")
        return 1

    def spares(layout):
        return {name: component for name, component in layout.components.items()
                if fnmatch.fnmatchcase(unescape(name), pattern)}

    final_spares = spares(final)
    placed_spares = spares(placed)
    if not placed_spares:
        print(f"spare_cells: FAIL, {arguments.placed} holds no cell named {pattern}")
        return 1

    # the same cells, places and orientations as placement gave them, fixed
    report.check(set(final_spares) == set(placed_spares),
                 f"{len(placed_spares)} spare cells placed, {len(final_spares)} in the final layout, "
                 f"{len(set(placed_spares) - set(final_spares))} missing, {len(set(final_spares) - set(placed_spares))} new")
    moved = [name for name in placed_spares if name in final_spares
             and (final_spares[name]["place"] != placed_spares[name]["place"]
                  or final_spares[name]["master"] != placed_spares[name]["master"])]
    report.check(not moved, f"every spare cell keeps its master, place and orientation ({len(moved)} changed"
                 + (f", the first {unescape(moved[0])}" if moved else "") + ")")
    if arguments.netlist:
        found = dict((unescape(name), master) for master, name in
                     re.findall(r"^\s*(\w+)\s+(\\?spare_\S+)\s*\(", open(arguments.netlist).read(), re.MULTILINE))
        lost = [name for name in placed_spares
                if found.get(unescape(name)) != placed_spares[name]["master"]]
        report.check(not lost, f"every spare cell is in the final netlist with its master ({len(lost)} not"
                     + (f", the first {unescape(lost[0])}" if lost else "") + ")")
    loose = [name for name, component in final_spares.items() if component["status"] != "FIXED"]
    report.check(not loose, f"every spare cell is fixed ({len(loose)} not)")

    # groups and their contents
    groups = defaultdict(list)
    for name, component in final_spares.items():
        match = GROUP.match(unescape(name))
        if not match:
            report.check(False, f"spare cell {unescape(name)} names no group")
            continue
        groups[int(match.group(1))].append((unescape(name), component))
    for group, members in sorted(groups.items()):
        found = Counter(component["master"] for _, component in members)
        report.check(found == expected, f"group {group}: cells as set" + ("" if found == expected else
                     f" (missing {dict(expected - found)}, extra {dict(found - expected)})"))

    # connections: inputs on the group's own ties, outputs open
    pins_of = defaultdict(dict)
    net_pins = {}
    for net, data in final.nets.items():
        net_pins[net] = data["pins"]
        for instance, pin in data["pins"]:
            pins_of[instance][pin] = net
    def signal_pins(master):
        pins = masters.get(master, {}).get("pins")
        if not pins:
            raise SystemExit(f"spare_cells: FAIL, no LEF pins for {master}")
        return {pin: direction for pin, direction in pins.items() if pin not in ("VDD", "VSS")}

    def tie_net(group, high):
        return f"spare_{group}_{'high' if high else 'low'}"

    # A gate is free while every input sits on the tie that placement gave it
    # and every output is open; anything else is a use by a metal-only change.
    state = {}
    for name, component in final_spares.items():
        group = GROUP.match(unescape(name)).group(1)
        master = component["master"]
        if master in (tie_high, tie_low):
            continue
        high = any(fnmatch.fnmatchcase(master, high_pattern) for high_pattern in high_patterns)
        free = True
        for pin, direction in signal_pins(master).items():
            net = pins_of[name].get(pin)
            if direction == "INPUT":
                free = free and net is not None and unescape(net) == tie_net(group, high)
            else:
                free = free and (net is None or len(net_pins[net]) <= 1)
        state[name] = "free" if free else "used"
    used_nets = {pins_of[name].get(pin) for name in state if state[name] == "used"
                 for pin in signal_pins(final_spares[name]["master"])}
    for name, component in final_spares.items():
        if component["master"] in (tie_high, tie_low):
            net = pins_of[name].get("H" if component["master"] == tie_high else "L")
            state[name] = "used" if net in used_nets else "free"

    wrong = []
    misused = []
    for name, component in final_spares.items():
        group = GROUP.match(unescape(name)).group(1)
        master = component["master"]
        for pin, direction in signal_pins(master).items():
            net = pins_of[name].get(pin)
            if master in (tie_high, tie_low):
                if net is None or unescape(net) != tie_net(group, master == tie_high):
                    wrong.append(f"{unescape(name)}/{pin}")
            elif state[name] == "used" and direction == "INPUT":
                other_tie = net is not None and re.match(r"^spare_\d+_(high|low)$", unescape(net)) \
                    and not unescape(net).startswith(f"spare_{group}_")
                if net is None or other_tie:
                    misused.append(f"{unescape(name)}/{pin}")
            elif state[name] == "used":
                if net is None or len(net_pins[net]) <= 1:
                    misused.append(f"{unescape(name)}/{pin}")
    free_count = sum(1 for value in state.values() if value == "free")
    report.check(not wrong, f"every tie cell drives its own group's tie net, and every free spare input is tied "
                 f"in its group with every output open ({free_count} free cells; {len(wrong)} pins not"
                 + (f", the first {wrong[0]}" if wrong else "") + ")")
    report.check(not misused, f"every used spare drives a load and has no input open or on another group's tie "
                 f"({len(state) - free_count} used cells; {len(misused)} pins not"
                 + (f", the first {misused[0]}" if misused else "") + ")")

    # grid, SRAM keep-out and area
    srams = []
    for name, component in final.components.items():
        if component["master"] == sram_cell:
            width, height = masters[sram_cell]["size"]
            x, y, orient = component["place"]
            srams.append((x - halo, y - halo, x + width + halo, y + height + halo))
    boxes = []
    centres = {}
    for group, members in groups.items():
        xs = []
        ys = []
        for name, component in members:
            width, height = masters[component["master"]]["size"]
            x, y, orient = component["place"]
            boxes.append((name, (x, y, x + width, y + height)))
            xs += [x, x + width]
            ys += [y, y + height]
        centres[group] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    under = [name for name, box in boxes
             if any(box[0] < sram[2] and box[2] > sram[0] and box[1] < sram[3] and box[3] > sram[1] for sram in srams)]
    report.check(not under, f"no spare cell under an SRAM or in its halo ({len(under)} there)")

    cells_top = min(sram[1] for sram in srams) if srams else final.die[3]
    core_left = min(row[0] for row in final.rows)
    core_right = max(row[2] for row in final.rows)
    core_bottom = min(row[1] for row in final.rows)
    grid_x = sorted({round(centre[0], 1) for centre in centres.values()})
    grid_y = sorted({round(centre[1], 1) for centre in centres.values()})
    worst_x = max([b - a for a, b in zip(grid_x, grid_x[1:])] + [grid_x[0] - core_left, core_right - grid_x[-1]])
    worst_y = max([b - a for a, b in zip(grid_y, grid_y[1:])] + [grid_y[0] - core_bottom, cells_top - grid_y[-1]])
    report.check(worst_x <= GRID_LIMIT_UM and worst_y <= GRID_LIMIT_UM,
                 f"groups at most {GRID_LIMIT_UM:g} um apart and from the edges: {worst_x:.1f} um in x, "
                 f"{worst_y:.1f} um in y ({len(grid_x)} x positions, {len(grid_y)} y positions)")
    # reach: every other standard cell to the centre of its nearest group
    points = numpy.array(list(centres.values()))
    places = []
    names = []
    for name, component in final.components.items():
        master = masters.get(component["master"])
        if name in final_spares or master is None or not (master["class"] or "").startswith("CORE"):
            continue
        if component["master"].startswith(("FILLER", "DECAP", "TAPCELL")) or component["place"] is None:
            continue
        width, height = master["size"]
        places.append((component["place"][0] + width / 2, component["place"][1] + height / 2))
        names.append(name)
    places = numpy.array(places)
    reach = numpy.abs(places[:, None, 0] - points[None, :, 0]) + numpy.abs(places[:, None, 1] - points[None, :, 1])
    nearest = reach.min(axis=1)
    worst = int(nearest.argmax())
    report.check(nearest[worst] <= REACH_LIMIT_UM,
                 f"every one of {len(names)} standard cells within {REACH_LIMIT_UM:g} um of a group's centre: "
                 f"the farthest is {unescape(names[worst])}, {nearest[worst]:.1f} um")

    spare_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in boxes)
    cell_area = 0.0
    for component in final.components.values():
        master = masters.get(component["master"])
        if master is None:
            print(f"spare_cells: FAIL, no LEF size for {component['master']}")
            return 1
        if master["class"] and master["class"].startswith("CORE") and not component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            cell_area += master["size"][0] * master["size"][1]
    share = 100 * spare_area / cell_area
    report.check(AREA_SHARE[0] <= share <= AREA_SHARE[1],
                 f"spare area {spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of standard cells")

    if arguments.list:
        with open(arguments.list, "w", newline="") as table:
            table.write("# spare cells of bp_search, written by scripts/spare_cells.py from the final DEF\n")
            writer = csv.writer(table)
            writer.writerow(["name", "type", "x_um", "y_um", "orientation", "group", "state", "nets"])
            for group in sorted(groups):
                for name, component in sorted(groups[group]):
                    x, y, orient = component["place"]
                    key = next(key for key in final_spares if unescape(key) == name)
                    nets = ""
                    if state[key] == "used":
                        nets = " ".join(f"{pin}={unescape(pins_of[key].get(pin) or '-')}"
                                        for pin in sorted(signal_pins(component["master"])))
                    writer.writerow([name, component["master"], f"{x:.3f}", f"{y:.3f}", orient, group, state[key], nets])

    for text in report.passes:
        print(f"  pass  {text}")
    for text in report.failures:
        print(f"  FAIL  {text}")
    verdict = "PASS" if not report.failures else "FAIL"
    print(f"spare_cells: {verdict}, {len(groups)} groups, {len(final_spares)} cells, {len(report.failures)} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
