#!/usr/bin/env python3
"""Compare the total capacitance of every net in two SPEF files of one layout.
Extraction sessions can differ in the last digits and in node numbering, so nets
are matched by name and their totals must agree within the tolerance."""

import argparse
import sys


def net_totals(path):
    names = {}
    totals = {}
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2 and not totals:
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"spef_compare: {path}:{number}: cannot read '{line.strip()}'")
                totals[names.get(fields[1], fields[1])] = float(fields[2])
    if not totals:
        sys.exit(f"spef_compare: {path} has no nets")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=0.001, help="relative, per net")
    arguments = parser.parse_args()
    first = net_totals(arguments.first)
    second = net_totals(arguments.second)
    missing = set(first) ^ set(second)
    if missing:
        sys.exit(f"spef_compare: {len(missing)} nets are in one file only, such as {sorted(missing)[0]}")
    worst_name, worst = max(((name, abs(first[name] - second[name]) / max(first[name], 1e-30)) for name in first),
                            key=lambda item: item[1])
    verdict = "PASS" if worst <= arguments.tolerance else "FAIL"
    print(f"spef_compare: {verdict}, {len(first)} nets, largest difference {100 * worst:.4f}% on {worst_name}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
