#!/usr/bin/env python3
"""Fail the flow on unconstrained endpoints after its last stage, on negative setup slack
after any stage, on negative hold slack after any stage behind the clock tree, or on router
violations and wiring faults, unless signoff/pending lists the miss under the key given below."""

import argparse
import fnmatch
import os
import re
import sys

PENDING_KEYS = {
    "setup": "flow_setup_slack",
    "hold": "flow_hold_slack",
    "drc": "flow_router_drc",
    "limits": "flow_limits",
}


def read_summary(path):
    if not os.path.isfile(path):
        sys.exit(f"check_flow: {path} is missing")
    figures = {}
    for number, line in enumerate(open(path), 1):
        parts = line.split()
        if len(parts) < 2:
            sys.exit(f"check_flow: {path}:{number}: cannot read '{line.strip()}'")
        figures[parts[0]] = parts[1:]
    return figures


def pending_keys(path):
    if not os.path.isfile(path):
        return set()
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, nargs="+", help="stage summaries, the last stage last")
    parser.add_argument("--check-setup", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--spare", default="spare_*", help="names of the spare cells")
    arguments = parser.parse_args()

    stages = [read_summary(path) for path in arguments.summary]
    figures = stages[-1]
    listed = pending_keys(arguments.pending)
    failures = []

    if not os.path.isfile(arguments.check_setup):
        sys.exit(f"check_flow: {arguments.check_setup} is missing")
    text = open(arguments.check_setup).read()
    for kind in ("unclocked register/latch pin", "combinational loop"):
        match = re.search(r"There (?:is|are) (\d+) %ss?\b\.?\n((?:  \S+\n)*)" % re.escape(kind), text)
        if not match or not int(match.group(1)):
            continue
        # The spare flip-flops' clocks are tied low on purpose, so they draw no
        # clock power; every other unclocked pin fails.
        pins = match.group(2).split()
        if len(pins) != int(match.group(1)):
            sys.exit(f"check_flow: {arguments.check_setup} lists {len(pins)} of {match.group(1)} {kind}s")
        others = [pin for pin in pins if kind != "unclocked register/latch pin"
                  or not fnmatch.fnmatchcase(pin.split("/")[0], arguments.spare)]
        if others:
            failures.append(f"{len(others)} {kind}s, the first {others[0]}")
    if "unconstrained_endpoints" not in figures:
        sys.exit(f"check_flow: {arguments.summary[-1]} has no count of unconstrained endpoints")
    untimed = int(figures["unconstrained_endpoints"][0])
    if untimed:
        names = figures["unconstrained_endpoints"][1:]
        if len(names) != min(untimed, 10):
            sys.exit(f"check_flow: {arguments.summary[-1]} names {len(names)} of {untimed} unconstrained endpoints")
        failures.append(f"{untimed} unconstrained endpoints: {' '.join(names)}{' ...' if untimed > 10 else ''}")

    # Hold is judged from the clock tree on, since the placement's ideal clocks
    # say nothing of it.
    for path, summary in zip(arguments.summary, stages):
        if "stage" not in summary:
            sys.exit(f"check_flow: {path} names no stage")
        stage = summary["stage"][0]
        checks = [("setup", "setup_wns_ps", "setup_tns_ps")]
        if stage not in ("floorplan", "place"):
            checks.append(("hold", "hold_wns_ps", None))
        for kind, worst_key, total_key in checks:
            if worst_key not in summary:
                sys.exit(f"check_flow: {path} has no {kind} slack")
            worst = float(summary[worst_key][0])
            total = f" (TNS {float(summary[total_key][0]):.1f})" if total_key in summary else ""
            line = f"{kind} WNS {worst:.1f} ps{total} after {stage}"
            if worst >= 0:
                print(f"check_flow: {line}")
            elif PENDING_KEYS[kind] in listed:
                print(f"check_flow: {line}, listed as {PENDING_KEYS[kind]}")
            else:
                failures.append(f"{line}, not listed as {PENDING_KEYS[kind]}")
        for key in ("router_violations", "wiring_faults"):
            if key in summary and int(summary[key][0]) and PENDING_KEYS["drc"] not in listed:
                failures.append(f"{summary[key][0]} {key.replace('_', ' ')} after {stage}, not listed as {PENDING_KEYS['drc']}")
        # The metal-only stage counts slew, capacitance and fanout misses, since
        # it has no repair of its own.
        if "limit_violations" in summary and int(summary["limit_violations"][0]) and PENDING_KEYS["limits"] not in listed:
            failures.append(f"{summary['limit_violations'][0]} slew, capacitance or fanout misses after {stage}, "
                            f"not listed as {PENDING_KEYS['limits']}")

    stage = figures["stage"][0]
    for failure in failures:
        print(f"check_flow: FAIL {failure}")
    print(f"check_flow: {'FAIL' if failures else 'PASS'} after {stage}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
