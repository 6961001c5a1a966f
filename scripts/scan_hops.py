#!/usr/bin/env python3
"""Scan chain steps of a final netlist against the clock tree.

Each step runs from one flip-flop's QN to the next one's SI, through any hold
buffers between them. With the sinks table of scripts/clock_sinks.tcl (one
corner), every step gets both flip-flops' clock gates and arrivals, and the
report counts the hold buffers by the kind of step, the steps between gates
and the scan wire (Manhattan length between the two flip-flops).
"""
import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_trace import read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sinks", help="sinks table of scripts/clock_sinks.tcl")
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--steps", help="write every step to this table")
    parser.add_argument("--activity", help="sign-off activity script, for the scan wire's switching power")
    parser.add_argument("--instances", help="sign-off power by instance, for the hold buffers' power")
    parser.add_argument("--volts", type=float, default=0.7)
    # the platform's estimate for signal wires, and an SDFH scan input
    parser.add_argument("--wire-ff-per-um", type=float, default=0.173)
    parser.add_argument("--pin-ff", type=float, default=0.6)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    sinks = {}
    with open(args.sinks) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            sinks[row["instance"].replace("\\", "")] = row
    if not sinks:
        raise SystemExit(f"scan_hops: no sinks in {args.sinks}")

    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "QN", "Q"):
            if pins.get(pin):
                driver[pins[pin]] = (name, pin)

    def plain(name):
        return name.lstrip("\\")

    steps = []
    for name, (master, pins) in cells.items():
        if not master.startswith("SDFH") or plain(name).startswith(args.spare_prefix):
            continue
        net = pins.get("SI", "")
        buffers = 0
        others = 0
        lockups = 0
        while net in driver and driver[net][1] in ("Y", "Q"):
            source = driver[net][0]
            if driver[net][1] == "Q":
                lockups += 1
                net = cells[source][1].get("D", "")
                continue
            if plain(source).startswith(args.hold_prefix):
                buffers += 1
            else:
                others += 1
            net = cells[source][1].get("A", "")
        if net not in driver:
            launch = None
        else:
            launch = driver[net][0]
        capture_row = sinks.get(plain(name))
        if capture_row is None:
            raise SystemExit(f"scan_hops: {plain(name)} is not in the sinks table")
        launch_row = sinks.get(plain(launch)) if launch else None
        if launch and launch_row is None:
            raise SystemExit(f"scan_hops: {plain(launch)} is not in the sinks table")
        step = {"capture": plain(name), "launch": plain(launch) if launch else "port",
                "buffers": buffers, "other_cells": others, "lockups": lockups,
                "capture_gate": capture_row["gate"], "capture_leaf": capture_row["leaf"],
                "capture_arrival": float(capture_row["arrival_min"])}
        if launch_row:
            step.update({"launch_gate": launch_row["gate"], "launch_leaf": launch_row["leaf"],
                         "launch_arrival": float(launch_row["arrival_min"]),
                         "length": abs(float(launch_row["x"]) - float(capture_row["x"]))
                         + abs(float(launch_row["y"]) - float(capture_row["y"]))})
        steps.append(step)

    chained = [step for step in steps if step["launch"] != "port"]
    kinds = Counter()
    buffers = Counter()
    late = Counter()
    late_buffers = Counter()
    wire = 0.0
    for step in chained:
        if step["launch_gate"] != step["capture_gate"]:
            kind = "between_gates"
        elif step["launch_leaf"] != step["capture_leaf"]:
            kind = "between_leaves"
        else:
            kind = "same_leaf"
        step["kind"] = kind
        kinds[kind] += 1
        buffers[kind] += step["buffers"]
        skew = step["capture_arrival"] - step["launch_arrival"]
        step["skew"] = skew
        if skew > 0:
            late[kind] += 1
            late_buffers[kind] += step["buffers"]
        if not math.isnan(step["length"]):
            wire += step["length"]

    # Switching power of the scan wire and scan input on each launching QN,
    # at the workload's activity: half C V squared for every transition.
    if args.activity:
        density = {}
        pattern = re.compile(r'^set "::so::activity\((.*)\.QN\)" \{(\S+) (\S+)\}')
        for line in open(args.activity):
            match = pattern.match(line)
            if match:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
        if not density:
            raise SystemExit(f"scan_hops: no QN activity in {args.activity}")
        watts = 0.0
        missing = 0
        for step in chained:
            if step["launch"] not in density:
                missing += 1
                continue
            farads = (step["length"] * args.wire_ff_per_um + args.pin_ff) * 1e-15
            watts += 0.5 * farads * args.volts ** 2 * density[step["launch"]]
        print(f"scan_wire_power_mw {watts * 1e3:.3f} launches_without_activity {missing}")
    if args.instances:
        hold_power = Counter()
        with open(args.instances) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["instance"].startswith(args.hold_prefix):
                    hold_power[row["instance"]] = float(row["total_w"])
        print(f"hold_buffer_power_mw {sum(hold_power.values()) * 1e3:.3f}")

    print(f"steps {len(chained)} from_ports {len(steps) - len(chained)}")
    print(f"scan_wire_um {wire:.0f}")
    lockups = Counter()
    for step in chained:
        lockups[step["kind"]] += step["lockups"]
    for kind in ("same_leaf", "between_leaves", "between_gates"):
        print(f"{kind} steps {kinds[kind]} hold_buffers {buffers[kind]} lockups {lockups[kind]} "
              f"capture_later {late[kind]} hold_buffers_there {late_buffers[kind]}")

    # skew against repair, in 2 ps bins
    bins = defaultdict(lambda: [0, 0, 0])
    for step in chained:
        key = math.floor(step["skew"] / 2) * 2
        bins[key][0] += 1
        bins[key][1] += step["buffers"] > 0
        bins[key][2] += step["buffers"]
    print("skew_bin_ps steps repaired buffers")
    for key in sorted(bins):
        print(f"{key:+4d} {bins[key][0]:6d} {bins[key][1]:6d} {bins[key][2]:6d}")

    # gates: flip-flops and arrival spread
    members = defaultdict(list)
    for step in steps:
        members[step["capture_gate"]].append(step["capture_arrival"])
    print(f"gates {len(members)}")
    for gate, arrivals in sorted(members.items(), key=lambda item: -len(item[1]))[:40]:
        print(f"gate {gate} flops {len(arrivals)} arrival {min(arrivals):.1f} to {max(arrivals):.1f}")

    if args.steps:
        fields = ["launch", "capture", "kind", "buffers", "skew", "length", "launch_gate", "capture_gate",
                  "launch_arrival", "capture_arrival"]
        with open(args.steps, "w") as table:
            writer = csv.DictWriter(table, fields, delimiter="\t", extrasaction="ignore")
            writer.writeheader()
            for step in chained:
                writer.writerow(step)


if __name__ == "__main__":
    main()
