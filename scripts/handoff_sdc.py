#!/usr/bin/env python3
"""Write the hand-off constraints of one mode and corner: the block's own SDC with
each port budget resolved to a number against its clock pin, so that a plain timing
session reads it without the sign-off installation."""

import argparse
import re
import sys

ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
HELPER = re.compile(r"^source \S*/sdc\.tcl\s*$")
DRIVER = re.compile(r"^(set_driving_cell .*)\[all_inputs\]\s*$")
ENV_GUARD = re.compile(r"^if \{!\[info exists ::env\((\w+)\)\]\} \{\s*$")
ENV_SET = re.compile(r"^set (\w+) \$::env\((\w+)\)\s*$")
DELAY = re.compile(r"^(set_(?:input|output)_delay) \{\*\}\$(\w+) -(max|min) (-?[\d.]+) (.+)$")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_arrivals(path):
    arrivals = {}
    with open(path) as table:
        header = table.readline().split()
        if "budget_reference_ps" not in header:
            fail(f"{path} has no budget_reference_ps column")
        column = header.index("budget_reference_ps")
        for number, line in enumerate(table, 2):
            fields = line.split()
            try:
                arrivals[fields[0]] = float(fields[column])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not arrivals:
        fail(f"{path} lists no clock")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals", required=True, help="clock_arrival.txt of the corner's views session")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--target", required=True, help="make target named in the header")
    parser.add_argument("--env", nargs="*", default=[], metavar="NAME=VALUE",
                        help="environment variables that the SDC reads, written in as numbers")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    arrivals = read_arrivals(arguments.arrivals)
    environment = {}
    for item in arguments.env:
        name, _, value = item.partition("=")
        if not value:
            fail(f"--env {item} has no value")
        environment[name] = value
    names = {}
    guard = False
    lines = [
        f"# bp_search hand-off constraints, {arguments.mode} mode, {arguments.corner} corner (ps, fF)",
        f"# Written by make {arguments.target} from {arguments.sdc}. Port budgets count from the clock",
        "# port: an input's delay is its budget plus the mean clock arrival at the block's registers,",
        "# an output's is its budget less that arrival.",
    ]
    resolved = 0
    for number, line in enumerate(open(arguments.sdc), 1):
        line = line.rstrip("\n")
        where = f"{arguments.sdc}:{number}"
        if HELPER.match(line):
            continue
        # The grade's period is written in, so its guard against a missing variable goes.
        if guard:
            guard = line.strip() != "}"
            continue
        match = ENV_GUARD.match(line)
        if match:
            if match.group(1) not in environment:
                fail(f"{where}: the SDC reads {match.group(1)}, which --env does not give")
            guard = True
            continue
        match = ENV_SET.match(line)
        if match:
            if match.group(2) not in environment:
                fail(f"{where}: the SDC reads {match.group(2)}, which --env does not give")
            lines.append(f"set {match.group(1)} {environment[match.group(2)]}")
            continue
        if "::env(" in line:
            fail(f"{where}: cannot resolve '{line.strip()}'")
        match = ARRIVAL.match(line)
        if match:
            name, clock = match.groups()
            if clock not in arrivals:
                fail(f"{where}: no arrival of {clock} in {arguments.arrivals}")
            names[name] = clock
            continue
        # The clock arrivals are measured from the clock pins, so the clock ports
        # get no driving cell here.
        match = DRIVER.match(line)
        if match:
            lines.append(f"{match.group(1)}[all_inputs -no_clocks]")
            continue
        match = DELAY.match(line)
        if match:
            command, name, side, value, rest = match.groups()
            if name not in names:
                fail(f"{where}: ${name} is not a clock arrival set above")
            clock = names[name]
            # An input's data leaves the clock's mean arrival late by its budget, and an
            # output's must be there its budget ahead of that arrival.
            delay = float(value) + (arrivals[clock] if command == "set_input_delay" else -arrivals[clock])
            lines.append(f"{command} -clock {clock} -{side} {delay:.1f} {rest}")
            resolved += 1
            continue
        if line.startswith("set_driving_cell"):
            fail(f"{where}: cannot resolve '{line.strip()}', which may drive a clock port")
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or any(re.search(rf"\${name}\b", line) for name in names):
            fail(f"{where}: cannot resolve '{line.strip()}'")
        lines.append(line)
    if guard:
        fail(f"{arguments.sdc}: the guard on an environment variable has no end")
    if not resolved:
        fail(f"{arguments.sdc} has no port budget to resolve")
    lines += ["", "# the block's clock tree is built", "set_propagated_clock [all_clocks]"]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"handoff_sdc: {arguments.output}, {resolved} budgets resolved at "
          + ", ".join(f"{clock} {arrivals[clock]:.1f} ps" for clock in sorted(set(names.values()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
