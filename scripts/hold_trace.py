#!/usr/bin/env python3
"""Hold buffers of a netlist, counted by where their chain ends.

Each hold buffer is followed through the hold buffers behind it to the pins
that the chain finally drives: a flip-flop's scan input, an SRAM input, or any
other pin (data). A buffer whose chain ends on pins of more than one kind is
counted as mixed.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KINDS = ("scan_in", "data", "sram", "mixed")


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign", "endmodule", "//")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"hold_trace: unparsed statement: {statement[:120]}")
        master, name, pins = match.groups()
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    if not cells:
        raise SystemExit(f"hold_trace: no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold buffers")
    parser.add_argument("--sram", default="fakeram7_256x34")
    parser.add_argument("--scan-flop", default="SDFH")
    parser.add_argument("--lockup", default="scan_lockup_", help="name prefix of the scan lockup latches")
    parser.add_argument("--by-unit", action="store_true", help="also count scan-in ends by the unit of the flip-flop")
    parser.add_argument("--instances", help="sign-off power by instance: the buffers' power by chain end")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "rd_out", "H", "L") and net:
                loads[net].append((name, pin))

    def is_hold(name):
        return name.lstrip("\\").startswith(args.prefix)

    hold = [name for name in cells if is_hold(name)]
    if not hold:
        raise SystemExit(f"hold_trace: no instance starts with '{args.prefix}'")

    def ends(name, seen):
        master, pins = cells[name]
        found = set()
        for load, pin in loads.get(pins.get("Y", ""), []):
            if is_hold(load):
                if load not in seen:
                    seen.add(load)
                    found |= ends(load, seen)
                continue
            load_master = cells[load][0]
            if load_master.startswith(args.sram):
                found.add(("sram", load))
            elif (load_master.startswith(args.scan_flop) and pin == "SI") or \
                    (load.lstrip("\\").startswith(args.lockup) and pin == "D"):
                found.add(("scan_in", load))
            else:
                found.add(("data", load))
        return found

    sys.setrecursionlimit(100000)
    power = {}
    if args.instances:
        with open(args.instances) as table:
            header = table.readline().rstrip("\n").split("\t")
            for line in table:
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                power[fields["instance"]] = float(fields["total_w"])
    count = Counter()
    watts = Counter()
    units = Counter()
    end_pins = Counter()
    seen_ends = set()
    for name in hold:
        found = ends(name, {name})
        kinds = {kind for kind, _ in found}
        kind = kinds.pop() if len(kinds) == 1 else "mixed"
        count[kind] += 1
        if args.instances:
            if name.lstrip("\\") not in power:
                raise SystemExit(f"hold_trace: {name} has no power in {args.instances}")
            watts[kind] += power[name.lstrip("\\")]
        for end_kind, load in found:
            if (end_kind, load) in seen_ends:
                continue
            seen_ends.add((end_kind, load))
            end_pins[end_kind] += 1
            if args.by_unit and end_kind == "scan_in":
                units[load.lstrip("\\").split(".")[0]] += 1

    print(f"hold_buffers {len(hold)}")
    for kind in KINDS:
        print(f"buffers_{kind} {count[kind]}" + (f" power_mw {watts[kind] * 1e3:.3f}" if args.instances else ""))
    for kind in KINDS[:3]:
        print(f"end_pins_{kind} {end_pins[kind]}")
    for unit, number in sorted(units.items(), key=lambda item: -item[1]):
        print(f"scan_in_pins_{unit} {number}")


if __name__ == "__main__":
    main()
